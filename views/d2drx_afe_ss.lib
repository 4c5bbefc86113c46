/* ========================================================================== */
/* d2drx_afe_ss.lib : front-end timing, SS 0.63 V 100 C                       */
/* ========================================================================== */

library (d2drx_afe_ss) {
  technology (cmos) ;
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1pW" ;
  capacitive_load_unit (1, ff) ;

  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 10 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  slew_upper_threshold_pct_fall : 90 ;
  slew_derate_from_library : 1 ;

  nom_process : 1 ;
  nom_temperature : 100 ;
  nom_voltage : 0.63 ;
  operating_conditions (PVT_0P63V_100C) {
    process : 1 ;
    temperature : 100 ;
    voltage : 0.63 ;
  }
  default_operating_conditions : PVT_0P63V_100C ;
  voltage_map (VDD, 0.63) ;
  voltage_map (VSS, 0) ;

  type (bus_288) {
    base_type : array ;
    data_type : bit ;
    bit_width : 288 ;
    bit_from : 287 ;
    bit_to : 0 ;
    downto : true ;
  }
  type (bus_126) {
    base_type : array ;
    data_type : bit ;
    bit_width : 126 ;
    bit_from : 125 ;
    bit_to : 0 ;
    downto : true ;
  }
  type (bus_5) {
    base_type : array ;
    data_type : bit ;
    bit_width : 5 ;
    bit_from : 4 ;
    bit_to : 0 ;
    downto : true ;
  }
  type (bus_4) {
    base_type : array ;
    data_type : bit ;
    bit_width : 4 ;
    bit_from : 3 ;
    bit_to : 0 ;
    downto : true ;
  }

  cell (d2drx_afe) {
    area : 3488.4 ;
    dont_touch : true ;
    dont_use : true ;
    interface_timing : true ;
    pg_pin (VDD) {
      pg_type : primary_power ;
      voltage_name : VDD ;
    }
    pg_pin (VSS) {
      pg_type : primary_ground ;
      voltage_name : VSS ;
    }

    /* The front end only drives rx_wclk. It is declared inout because OpenSTA */
    /* drops timing groups whose related pin is an output.                     */
    pin (rx_wclk) {
      direction : inout ;
      clock : true ;
      related_power_pin : "VDD" ;
      related_ground_pin : "VSS" ;
    }

    bus (afe_data) {
      bus_type : bus_288 ;
      direction : output ;
      related_power_pin : "VDD" ;
      related_ground_pin : "VSS" ;
      /* One arc serves min and max. The block's own constraints take 0 ps */
      /* as the earliest change of a sample word.                          */
      timing () {
        related_pin : "rx_wclk" ;
        timing_type : rising_edge ;
        cell_rise (scalar) {
          values ("350") ;
        }
        cell_fall (scalar) {
          values ("350") ;
        }
        rise_transition (scalar) {
          values ("30") ;
        }
        fall_transition (scalar) {
          values ("30") ;
        }
      }
    }

    bus (afe_edge) {
      bus_type : bus_288 ;
      direction : output ;
      related_power_pin : "VDD" ;
      related_ground_pin : "VSS" ;
      timing () {
        related_pin : "rx_wclk" ;
        timing_type : rising_edge ;
        cell_rise (scalar) {
          values ("350") ;
        }
        cell_fall (scalar) {
          values ("350") ;
        }
        rise_transition (scalar) {
          values ("30") ;
        }
        fall_transition (scalar) {
          values ("30") ;
        }
      }
    }

    bus (afe_mon) {
      bus_type : bus_288 ;
      direction : output ;
      related_power_pin : "VDD" ;
      related_ground_pin : "VSS" ;
      timing () {
        related_pin : "rx_wclk" ;
        timing_type : rising_edge ;
        cell_rise (scalar) {
          values ("350") ;
        }
        cell_fall (scalar) {
          values ("350") ;
        }
        rise_transition (scalar) {
          values ("30") ;
        }
        fall_transition (scalar) {
          values ("30") ;
        }
      }
    }

    bus (afe_pi_code) {
      bus_type : bus_126 ;
      direction : input ;
      related_power_pin : "VDD" ;
      related_ground_pin : "VSS" ;
      capacitance : 1.0 ;
      timing () {
        related_pin : "rx_wclk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) {
          values ("350") ;
        }
        fall_constraint (scalar) {
          values ("350") ;
        }
      }
      timing () {
        related_pin : "rx_wclk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) {
          values ("0") ;
        }
        fall_constraint (scalar) {
          values ("0") ;
        }
      }
    }

    bus (afe_mon_phase) {
      bus_type : bus_5 ;
      direction : input ;
      related_power_pin : "VDD" ;
      related_ground_pin : "VSS" ;
      capacitance : 1.0 ;
      timing () {
        related_pin : "rx_wclk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) {
          values ("350") ;
        }
        fall_constraint (scalar) {
          values ("350") ;
        }
      }
      timing () {
        related_pin : "rx_wclk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) {
          values ("0") ;
        }
        fall_constraint (scalar) {
          values ("0") ;
        }
      }
    }

    bus (afe_mon_volt) {
      bus_type : bus_4 ;
      direction : input ;
      related_power_pin : "VDD" ;
      related_ground_pin : "VSS" ;
      capacitance : 1.0 ;
      timing () {
        related_pin : "rx_wclk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) {
          values ("350") ;
        }
        fall_constraint (scalar) {
          values ("350") ;
        }
      }
      timing () {
        related_pin : "rx_wclk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) {
          values ("0") ;
        }
        fall_constraint (scalar) {
          values ("0") ;
        }
      }
    }
  }
}
