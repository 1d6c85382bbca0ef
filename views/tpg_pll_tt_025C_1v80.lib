/* -----------------------------------------------------------------------------
 * tpg_pll_tt_025C_1v80.lib
 * Core clock PLL timing model, tt corner
 * ----------------------------------------------------------------------------- */

library (tpg_pll_tt_025C_1v80) {
  technology (cmos);
  delay_model : table_lookup;
  revision : 1.0;

  time_unit               : "1ns";
  voltage_unit            : "1V";
  current_unit            : "1mA";
  leakage_power_unit      : "1nW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1.0, pf);

  input_threshold_pct_rise       : 50.0;
  input_threshold_pct_fall       : 50.0;
  output_threshold_pct_rise      : 50.0;
  output_threshold_pct_fall      : 50.0;
  slew_lower_threshold_pct_rise  : 20.0;
  slew_upper_threshold_pct_rise  : 80.0;
  slew_lower_threshold_pct_fall  : 20.0;
  slew_upper_threshold_pct_fall  : 80.0;

  nom_process     : 1.0;
  nom_voltage     : 1.80;
  nom_temperature : 25;
  operating_conditions (tt_025C_1v80) {
    process     : 1.0;
    voltage     : 1.80;
    temperature : 25;
  }
  default_operating_conditions : tt_025C_1v80;

  /* Only the cell area and the control pins' setup and hold are the
     specification's figures. The pin capacitances and the transition and
     capacitance limits rest on the PLL abstract and are estimates until
     the analog team delivers its own views. */
  default_max_transition : 1.5;
  default_input_pin_cap  : 0.002;
  default_output_pin_cap : 0.0;

  voltage_map (VDDA, 1.80);
  voltage_map (VSSA, 0.0);

  type (trim_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from  : 7;
    bit_to    : 0;
    downto    : true;
  }

  cell (tpg_pll) {
    area       : 25600.0;
    dont_touch : true;
    dont_use   : true;
    interface_timing : true;
    cell_leakage_power : 0.0;

    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type      : primary_power;
    }
    pg_pin (VSSA) {
      voltage_name : VSSA;
      pg_type      : primary_ground;
    }

    /* Reference */
    pin (REF) {
      direction        : input;
      clock            : true;
      capacitance      : 0.004;
      max_transition   : 1.0;
      related_power_pin  : VDDA;
      related_ground_pin : VSSA;
    }

    /* Control, sampled on the rising edge of REF */
    pin (EN) {
      direction        : input;
      capacitance      : 0.002;
      related_power_pin  : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "REF";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("1.5"); }
        fall_constraint (scalar) { values ("1.5"); }
      }
      timing () {
        related_pin : "REF";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.8"); }
        fall_constraint (scalar) { values ("0.8"); }
      }
    }
    bus (TRIM) {
      bus_type         : trim_bus;
      direction        : input;
      capacitance      : 0.002;
      related_power_pin  : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "REF";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("1.5"); }
        fall_constraint (scalar) { values ("1.5"); }
      }
      timing () {
        related_pin : "REF";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.8"); }
        fall_constraint (scalar) { values ("0.8"); }
      }
    }

    /* Outputs. CLKOUT is the clk_core source and LOCK is asynchronous, so
       neither has an arc. The analog team's figures give no output drive,
       so neither pin has a drive table either. The timer therefore takes
       a zero transition and no load-dependent delay at both pins, their
       max_transition is never reached, and max_capacitance is the only
       check on their loads. */
    pin (CLKOUT) {
      direction        : output;
      max_capacitance  : 0.10;
      max_transition   : 0.50;
      related_power_pin  : VDDA;
      related_ground_pin : VSSA;
    }
    pin (LOCK) {
      direction        : output;
      max_capacitance  : 0.05;
      max_transition   : 1.50;
      related_power_pin  : VDDA;
      related_ground_pin : VSSA;
    }
  }
}
