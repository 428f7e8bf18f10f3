// Tag fault injection

package l2_tag_fault_pkg;

  // Set by the testbench
  bit        arm;
  bit        at_once;
  int        macro_number = -1;
  bit [6:0]  row;
  bit [63:0] flip;

  // Counted by the tag macro models
  int        injected;

endpackage
