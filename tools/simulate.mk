SIM_EXE := poppy

# $(call four_state_sim,FILELIST,TOP,LOG,PLUSARGS): compile and run at once, every register starting unknown
four_state_sim = $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --build-threads $(THREADS) $(4) > $(3) 2>&1

# $(call four_state_gate_sim,FILELIST,TOP,LOG): the same for a netlist on the kit's cell models, without
# their timing checks
four_state_gate_sim = $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --build-threads $(THREADS) -nospecify > $(3) 2>&1
