/* ---------------------------------------------------------------------- */
/* base.lib    Timing view of the self-test block at SS                   */
/* ---------------------------------------------------------------------- */

library (blk_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  lu_table_template (check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0, 50");
    index_2 ("0, 50");
  }
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0, 40");
    index_2 ("2, 6");
  }
  cell (blk) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.5;
    }
    pin (in_valid) {
      direction : input;
      capacitance : 1.2;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (check_2x2) {
          values ("12.5, 15.0", \
                  "10.0, 12.5");
        }
        fall_constraint (check_2x2) {
          values ("11.0, 14.0", \
                  "9.0, 12.0");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (check_2x2) {
          values ("30.0, 28.0", \
                  "32.0, 30.0");
        }
        fall_constraint (check_2x2) {
          values ("28.0, 26.0", \
                  "30.0, 28.0");
        }
      }
    }
    pin (out_valid) {
      direction : output;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (delay_2x2) {
          values ("90.0, 110.0", \
                  "95.0, 115.0");
        }
        cell_fall (delay_2x2) {
          values ("92.0, 112.0", \
                  "97.0, 117.0");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (delay_2x2) {
          values ("100.0, 120.0", \
                  "105.0, 125.0");
        }
        cell_fall (delay_2x2) {
          values ("90.0, 110.0", \
                  "95.0, 115.0");
        }
      }
    }
  }
}
