/* ========================================================================== */
/* model_slow.lib : block model with far too late edge arcs                 */
/* ========================================================================== */

/* Every port is present. The stream and report arcs are constants far
   later than the block's own timing, and the AHB ports have no arcs, so
   the model check and the pair's setup check must both fail on it. */

library (sorrel_bpe_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  type (ahb_addr) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
  }
  type (ahb_burst) {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  type (ahb_prot) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type (ahb_rdata) {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type (ahb_size) {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  type (ahb_trans) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type (ahb_wdata) {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type (report_in_list) {
    base_type : array;
    data_type : bit;
    bit_width : 124;
    bit_from : 123;
    bit_to : 0;
  }
  type (report_in_port) {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  type (report_in_slot) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
  }
  type (report_out_list) {
    base_type : array;
    data_type : bit;
    bit_width : 124;
    bit_from : 123;
    bit_to : 0;
  }
  type (report_out_port) {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  type (report_out_slot) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
  }
  type (scan_in) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type (scan_out) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type (stream_in_iq) {
    base_type : array;
    data_type : bit;
    bit_width : 1024;
    bit_from : 1023;
    bit_to : 0;
  }
  type (stream_in_side) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type (stream_out_iq) {
    base_type : array;
    data_type : bit;
    bit_width : 1024;
    bit_from : 1023;
    bit_to : 0;
  }
  type (stream_out_side) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }

  cell (sorrel_bpe) {
    area : 14883.0;
    is_macro_cell : true;
    pin (ahb_mastlock) {
      direction : input;
      capacitance : 1.0;
    }
    pin (ahb_ready) {
      direction : input;
      capacitance : 1.0;
    }
    pin (ahb_readyout) {
      direction : output;
      capacitance : 1.0;
    }
    pin (ahb_resp) {
      direction : output;
      capacitance : 1.0;
    }
    pin (ahb_sel) {
      direction : input;
      capacitance : 1.0;
    }
    pin (ahb_write) {
      direction : input;
      capacitance : 1.0;
    }
    pin (clk) {
      direction : input;
      capacitance : 1.0;
      clock : true;
    }
    pin (hclk) {
      direction : input;
      capacitance : 1.0;
      clock : true;
    }
    pin (hresetn) {
      direction : input;
      capacitance : 1.0;
    }
    pin (report_in_valid) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("400"); }
        fall_constraint (scalar) { values ("400"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("-50"); }
        fall_constraint (scalar) { values ("-50"); }
      }
    }
    pin (report_out_valid) {
      direction : output;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("520"); }
        cell_fall (scalar) { values ("520"); }
        rise_transition (scalar) { values ("40"); }
        fall_transition (scalar) { values ("40"); }
      }
    }
    pin (rst_n) {
      direction : input;
      capacitance : 1.0;
    }
    pin (scan_en) {
      direction : input;
      capacitance : 1.0;
    }
    pin (scan_mode) {
      direction : input;
      capacitance : 1.0;
    }
    bus (ahb_addr) {
      bus_type : ahb_addr;
      direction : input;
      capacitance : 1.0;
    }
    bus (ahb_burst) {
      bus_type : ahb_burst;
      direction : input;
      capacitance : 1.0;
    }
    bus (ahb_prot) {
      bus_type : ahb_prot;
      direction : input;
      capacitance : 1.0;
    }
    bus (ahb_rdata) {
      bus_type : ahb_rdata;
      direction : output;
      capacitance : 1.0;
    }
    bus (ahb_size) {
      bus_type : ahb_size;
      direction : input;
      capacitance : 1.0;
    }
    bus (ahb_trans) {
      bus_type : ahb_trans;
      direction : input;
      capacitance : 1.0;
    }
    bus (ahb_wdata) {
      bus_type : ahb_wdata;
      direction : input;
      capacitance : 1.0;
    }
    bus (report_in_list) {
      bus_type : report_in_list;
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("400"); }
        fall_constraint (scalar) { values ("400"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("-50"); }
        fall_constraint (scalar) { values ("-50"); }
      }
    }
    bus (report_in_port) {
      bus_type : report_in_port;
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("400"); }
        fall_constraint (scalar) { values ("400"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("-50"); }
        fall_constraint (scalar) { values ("-50"); }
      }
    }
    bus (report_in_slot) {
      bus_type : report_in_slot;
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("400"); }
        fall_constraint (scalar) { values ("400"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("-50"); }
        fall_constraint (scalar) { values ("-50"); }
      }
    }
    bus (report_out_list) {
      bus_type : report_out_list;
      direction : output;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("520"); }
        cell_fall (scalar) { values ("520"); }
        rise_transition (scalar) { values ("40"); }
        fall_transition (scalar) { values ("40"); }
      }
    }
    bus (report_out_port) {
      bus_type : report_out_port;
      direction : output;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("520"); }
        cell_fall (scalar) { values ("520"); }
        rise_transition (scalar) { values ("40"); }
        fall_transition (scalar) { values ("40"); }
      }
    }
    bus (report_out_slot) {
      bus_type : report_out_slot;
      direction : output;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("520"); }
        cell_fall (scalar) { values ("520"); }
        rise_transition (scalar) { values ("40"); }
        fall_transition (scalar) { values ("40"); }
      }
    }
    bus (scan_in) {
      bus_type : scan_in;
      direction : input;
      capacitance : 1.0;
    }
    bus (scan_out) {
      bus_type : scan_out;
      direction : output;
      capacitance : 1.0;
    }
    bus (stream_in_iq) {
      bus_type : stream_in_iq;
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("400"); }
        fall_constraint (scalar) { values ("400"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("-50"); }
        fall_constraint (scalar) { values ("-50"); }
      }
    }
    bus (stream_in_side) {
      bus_type : stream_in_side;
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("400"); }
        fall_constraint (scalar) { values ("400"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("-50"); }
        fall_constraint (scalar) { values ("-50"); }
      }
    }
    bus (stream_out_iq) {
      bus_type : stream_out_iq;
      direction : output;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("520"); }
        cell_fall (scalar) { values ("520"); }
        rise_transition (scalar) { values ("40"); }
        fall_transition (scalar) { values ("40"); }
      }
    }
    bus (stream_out_side) {
      bus_type : stream_out_side;
      direction : output;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("520"); }
        cell_fall (scalar) { values ("520"); }
        rise_transition (scalar) { values ("40"); }
        fall_transition (scalar) { values ("40"); }
      }
    }
  }
}
