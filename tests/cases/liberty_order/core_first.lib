/* Hand-written case for scripts/liberty_arc_order.py: scan_en's core_clk
   arcs come before its bus_clk arcs, setup before hold. */
library (case) {
  cell (l2_slice) {
    pin("scan_en") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("537.44238");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("301.95874");
        }
      }
      timing() {
        related_pin : "bus_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("524.76068");
        }
      }
      timing() {
        related_pin : "bus_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-117.32966");
        }
      }
    }
  }
}
