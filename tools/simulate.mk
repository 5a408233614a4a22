SIM_EXE := poppy

# $(call four_state_sim,FILELIST,TOP,LOG,PLUSARGS): compile and run at once, every register starting unknown
four_state_sim = $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --build-threads $(THREADS) $(4) > $(3) 2>&1

# $(call four_state_sim_job,FILELIST,TOP,LOG,PLUSARGS): the same on one thread, for runs side by side
four_state_sim_job = $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --build-threads 1 $(4) > $(3) 2>&1

# $(call four_state_gate_sim,FILELIST,TOP,LOG): the same for a netlist on the kit's cell models, without
# their timing checks
four_state_gate_sim = $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --build-threads $(THREADS) -nospecify > $(3) 2>&1

# $(call two_state_sim,FILELIST,TOP,LOG,PLUSARGS,SEED): the same with the block in two states from a
# random start, as the sign-off runs see it, and the bench still in four
two_state_sim = $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --build-threads $(THREADS) \
	--two-state=random:$(5) --two-state-module crieff_rbc $(4) > $(3) 2>&1
