/* -----------------------------------------------------------------------------
   wme_pll_tt.lib
   Core clock PLL timing view, TT corner
   ----------------------------------------------------------------------------- */

/* The PLL draws 3 mW from VDDPLL at every corner. That supply power is given
   to power and IR analysis per instance, so the cell carries no power here. */

library (wme_pll_tt) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  voltage_map (VDDPLL, 0.70);
  voltage_map (VSSPLL, 0);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.70;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.70;
  }
  default_operating_conditions : PVT_0P7V_25C;
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;

  lu_table_template (pll_output_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("5.76, 11.52, 23.04, 46.08, 92.16, 184.32, 368.64");
  }

  type (pll_divider_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }

  cell (wme_pll) {
    area : 1200;
    dont_use : true;
    dont_touch : true;
    interface_timing : true;
    cell_leakage_power : 0;

    pg_pin (VDDPLL) {
      voltage_name : VDDPLL;
      pg_type : primary_power;
    }
    pg_pin (VSSPLL) {
      voltage_name : VSSPLL;
      pg_type : primary_ground;
    }

    /* Reference */
    pin (REF_CLK) {
      direction : input;
      clock : true;
      capacitance : 1.14;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }

    /* RESET, ENABLE and DIV change only while RESET is held, so they carry no
       setup or hold arc. Their bound is set in the constraints. */
    pin (RESET) {
      direction : input;
      capacitance : 0.64;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }
    pin (ENABLE) {
      direction : input;
      capacitance : 0.64;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }
    bus (DIV) {
      bus_type : pll_divider_bus;
      direction : input;
      capacitance : 0.64;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }

    /* The clock-to-output arc gives the output stage's drive and slew, and
       no clock propagates through it. The core clock is created on this pin. */
    pin (CLK_OUT) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
      timing () {
        related_pin : "REF_CLK";
        timing_type : rising_edge;
        cell_rise (pll_output_template) {
          index_1 ("5, 320");
          index_2 ("5.76, 11.52, 23.04, 46.08, 92.16, 184.32, 368.64");
          values ( \
            "15.19, 17.78, 22.27, 30.61, 46.84, 79.07, 143.46", \
            "15.19, 17.78, 22.27, 30.61, 46.84, 79.07, 143.46" \
          );
        }
        rise_transition (pll_output_template) {
          index_1 ("5, 320");
          index_2 ("5.76, 11.52, 23.04, 46.08, 92.16, 184.32, 368.64");
          values ( \
            "9.36, 13.96, 23.22, 42.05, 80.15, 156.96, 310.98", \
            "9.36, 13.96, 23.22, 42.05, 80.15, 156.96, 310.98" \
          );
        }
        cell_fall (pll_output_template) {
          index_1 ("5, 320");
          index_2 ("5.76, 11.52, 23.04, 46.08, 92.16, 184.32, 368.64");
          values ( \
            "16.25, 18.61, 22.55, 29.53, 42.80, 68.95, 121.10", \
            "16.25, 18.61, 22.55, 29.53, 42.80, 68.95, 121.10" \
          );
        }
        fall_transition (pll_output_template) {
          index_1 ("5, 320");
          index_2 ("5.76, 11.52, 23.04, 46.08, 92.16, 184.32, 368.64");
          values ( \
            "8.54, 12.22, 19.49, 34.08, 63.74, 123.67, 244.36", \
            "8.54, 12.22, 19.49, 34.08, 63.74, 123.67, 244.36" \
          );
        }
      }
    }

    /* LOCK is asynchronous to every clock, so it has no timing arc. */
    pin (LOCK) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }
  }
}
