/* ==========================================================================
 * sdc_figures_bad_view.lib
 * Partition view whose scan_en arc is 10 ps off
 * ========================================================================== */
library (rc_lane_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);

  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20");
    index_2("0,20");
  }

  cell ("rc_lane") {
    area : 4947.679;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("scan_en") {
      direction : input;
      capacitance : 4.0926;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("131.31,137.26", "125.74,131.69");
        }
        fall_constraint(template_1) {
          values("139.22,145.59", "133.65,140.02");
        }
      }
      timing() {
        related_pin : "lane_clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("167.54,173.46", "162.03,167.96");
        }
        fall_constraint(template_1) {
          values("174.74,181.10", "169.23,175.60");
        }
      }
    }
  }
}
