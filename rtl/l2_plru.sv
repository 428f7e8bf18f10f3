// Masked tree PLRU

module l2_plru (
  input  logic [6:0] plru,
  input  logic [7:0] candidates,
  input  logic [7:0] invalid,
  input  logic [2:0] touch_way,
  output logic [2:0] victim,
  output logic [2:0] walk_way,
  output logic       victim_found,
  output logic [6:0] plru_touched
);

  logic [7:0] empty;
  logic [2:0] empty_way;
  logic       go_upper;
  logic       lower_node;
  logic       upper_node;
  logic [3:0] leaf;

  // Prefer the lowest invalid candidate
  assign empty = candidates & invalid;

  always_comb begin
    empty_way = '0;
    for (int w = 7; w >= 0; w--) begin
      if (empty[w]) begin
        empty_way = 3'(w);
      end
    end
  end

  // Walk the tree, turning away from subtrees without candidates
  assign go_upper = (plru[0] && |candidates[7:4]) || !(|candidates[3:0]);
  assign lower_node = (plru[1] && |candidates[3:2]) || !(|candidates[1:0]);
  assign upper_node = (plru[2] && |candidates[7:6]) || !(|candidates[5:4]);
  assign leaf[0] = (plru[3] && candidates[1]) || !candidates[0];
  assign leaf[1] = (plru[4] && candidates[3]) || !candidates[2];
  assign leaf[2] = (plru[5] && candidates[5]) || !candidates[4];
  assign leaf[3] = (plru[6] && candidates[7]) || !candidates[6];

  assign walk_way[2] = go_upper;
  assign walk_way[1] = go_upper ? upper_node : lower_node;
  assign walk_way[0] = leaf[walk_way[2:1]];

  assign victim = |empty ? empty_way : walk_way;
  assign victim_found = |candidates;

  // Point the path away from the touched way
  always_comb begin
    plru_touched = plru;
    plru_touched[0] = !touch_way[2];
    if (touch_way[2]) begin
      plru_touched[2] = !touch_way[1];
      if (touch_way[1]) begin
        plru_touched[6] = !touch_way[0];
      end else begin
        plru_touched[5] = !touch_way[0];
      end
    end else begin
      plru_touched[1] = !touch_way[1];
      if (touch_way[1]) begin
        plru_touched[4] = !touch_way[0];
      end else begin
        plru_touched[3] = !touch_way[0];
      end
    end
  end

endmodule
