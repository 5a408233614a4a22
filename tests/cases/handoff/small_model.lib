library (small_model) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  lu_table_template (constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0, 40");
    index_2 ("0, 40");
  }
  lu_table_template (delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0, 40");
    index_2 ("1, 20");
  }
  cell (small) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (data_in) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (constraint) {
          values ("-50, -40", "-45, -35");
        }
        fall_constraint (constraint) {
          values ("-52, -42", "-47, -37");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (constraint) {
          values ("30, 28", "32, 30");
        }
        fall_constraint (constraint) {
          values ("29, 27", "31, 29");
        }
      }
    }
    pin (data_out) {
      direction : output;
      capacitance : 0;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (delay) {
          values ("100, 120", "110, 130");
        }
        cell_fall (delay) {
          values ("98, 118", "108, 128");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (delay) {
          values ("90, 110", "100, 120");
        }
        cell_fall (delay) {
          values ("92, 112", "102, 122");
        }
      }
    }
  }
}
