/* ---------------------------------------------------------------------- */
/* d2d_phy_ss.lib    Timing view of the die-to-die PHY, SS */
/* ---------------------------------------------------------------------- */

library (d2d_phy_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  default_max_transition : 320;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  slew_derate_from_library : 1;

  lu_table_template (phy_delay_7x7) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10, 20, 40, 80, 160, 320");
    index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
  }
  lu_table_template (phy_constraint_7x7) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("5, 10, 20, 40, 80, 160, 320");
    index_2 ("5, 10, 20, 40, 80, 160, 320");
  }

  type (bus_256) {
    base_type : array;
    data_type : bit;
    bit_width : 256;
    bit_from : 255;
    bit_to : 0;
    downto : true;
  }
  type (bus_2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }

  /* Every output has two arcs from clk, the latest change for setup and the
     earliest change for hold. The earliest carries the condition rst_n,
     because the timer keeps one of two unconditioned arcs between the same
     pins, and the outputs do not change while the PHY is in reset. */
  cell (d2d_phy) {
    area : 9800;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 2.0;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    bus (tx_data) {
      bus_type : bus_256;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : clk;
        timing_type : setup_rising;
        rise_constraint (phy_constraint_7x7) {
          values ( \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620" \
          );
        }
        fall_constraint (phy_constraint_7x7) {
          values ( \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620" \
          );
        }
      }
      timing () {
        related_pin : clk;
        timing_type : hold_rising;
        rise_constraint (phy_constraint_7x7) {
          values ( \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50" \
          );
        }
        fall_constraint (phy_constraint_7x7) {
          values ( \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50" \
          );
        }
      }
    }

    pin (tx_valid) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : clk;
        timing_type : setup_rising;
        rise_constraint (phy_constraint_7x7) {
          values ( \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620" \
          );
        }
        fall_constraint (phy_constraint_7x7) {
          values ( \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620" \
          );
        }
      }
      timing () {
        related_pin : clk;
        timing_type : hold_rising;
        rise_constraint (phy_constraint_7x7) {
          values ( \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50" \
          );
        }
        fall_constraint (phy_constraint_7x7) {
          values ( \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50" \
          );
        }
      }
    }

    bus (rx_credit) {
      bus_type : bus_2;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : clk;
        timing_type : setup_rising;
        rise_constraint (phy_constraint_7x7) {
          values ( \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620" \
          );
        }
        fall_constraint (phy_constraint_7x7) {
          values ( \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620" \
          );
        }
      }
      timing () {
        related_pin : clk;
        timing_type : hold_rising;
        rise_constraint (phy_constraint_7x7) {
          values ( \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50" \
          );
        }
        fall_constraint (phy_constraint_7x7) {
          values ( \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50" \
          );
        }
      }
    }

    pin (rst_n) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : clk;
        timing_type : setup_rising;
        rise_constraint (phy_constraint_7x7) {
          values ( \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620" \
          );
        }
        fall_constraint (phy_constraint_7x7) {
          values ( \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620", \
            "620, 620, 620, 620, 620, 620, 620" \
          );
        }
      }
      timing () {
        related_pin : clk;
        timing_type : hold_rising;
        rise_constraint (phy_constraint_7x7) {
          values ( \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50" \
          );
        }
        fall_constraint (phy_constraint_7x7) {
          values ( \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50", \
            "50, 50, 50, 50, 50, 50, 50" \
          );
        }
      }
    }

    bus (tx_credit) {
      bus_type : bus_2;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      /* latest change */
      timing () {
        related_pin : clk;
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (phy_delay_7x7) {
          values ( \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2" \
          );
        }
        cell_fall (phy_delay_7x7) {
          values ( \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2" \
          );
        }
        rise_transition (phy_delay_7x7) {
          values ( \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9" \
          );
        }
        fall_transition (phy_delay_7x7) {
          values ( \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9" \
          );
        }
      }
      /* earliest change */
      timing () {
        related_pin : clk;
        when : "rst_n";
        sdf_cond : "rst_n";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (phy_delay_7x7) {
          values ( \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2" \
          );
        }
        cell_fall (phy_delay_7x7) {
          values ( \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2" \
          );
        }
        rise_transition (phy_delay_7x7) {
          values ( \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9" \
          );
        }
        fall_transition (phy_delay_7x7) {
          values ( \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9" \
          );
        }
      }
    }

    pin (rx_valid) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      /* latest change */
      timing () {
        related_pin : clk;
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (phy_delay_7x7) {
          values ( \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2" \
          );
        }
        cell_fall (phy_delay_7x7) {
          values ( \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2" \
          );
        }
        rise_transition (phy_delay_7x7) {
          values ( \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9" \
          );
        }
        fall_transition (phy_delay_7x7) {
          values ( \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9" \
          );
        }
      }
      /* earliest change */
      timing () {
        related_pin : clk;
        when : "rst_n";
        sdf_cond : "rst_n";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (phy_delay_7x7) {
          values ( \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2" \
          );
        }
        cell_fall (phy_delay_7x7) {
          values ( \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2" \
          );
        }
        rise_transition (phy_delay_7x7) {
          values ( \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9" \
          );
        }
        fall_transition (phy_delay_7x7) {
          values ( \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9" \
          );
        }
      }
    }

    bus (rx_data) {
      bus_type : bus_256;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      /* latest change */
      timing () {
        related_pin : clk;
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (phy_delay_7x7) {
          values ( \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2" \
          );
        }
        cell_fall (phy_delay_7x7) {
          values ( \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2", \
            "620.0, 620.4, 621.3, 623.0, 626.5, 633.4, 647.2" \
          );
        }
        rise_transition (phy_delay_7x7) {
          values ( \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9" \
          );
        }
        fall_transition (phy_delay_7x7) {
          values ( \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9" \
          );
        }
      }
      /* earliest change */
      timing () {
        related_pin : clk;
        when : "rst_n";
        sdf_cond : "rst_n";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (phy_delay_7x7) {
          values ( \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2" \
          );
        }
        cell_fall (phy_delay_7x7) {
          values ( \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2", \
            "100.0, 100.4, 101.3, 103.0, 106.5, 113.4, 127.2" \
          );
        }
        rise_transition (phy_delay_7x7) {
          values ( \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9" \
          );
        }
        fall_transition (phy_delay_7x7) {
          values ( \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9", \
            "12.9, 13.9, 15.7, 19.5, 27.0, 42.0, 71.9" \
          );
        }
      }
    }
  }
}
