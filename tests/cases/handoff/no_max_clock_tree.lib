library (demo_slow) {
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    index_1("0,0.05,0.2");
  }
  cell ("demo") {
    pin("clk_i") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_1) {
 values("2.10,2.12,2.20");
        }
      }
    }
    pin("data_i") {
      direction : input;
    }
  }
}
