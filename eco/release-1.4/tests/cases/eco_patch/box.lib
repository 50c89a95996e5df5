library (eco_patch_box) {
  type (word) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  cell (table_box) {
    is_macro_cell : true;
    pin (CLK) { direction : input; clock : true; }
    bus (DIN) { bus_type : word; direction : input; }
    bus (DOUT) { bus_type : word; direction : output; }
  }
}
