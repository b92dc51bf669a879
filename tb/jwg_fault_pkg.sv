package jwg_fault_pkg;

  // A bridge between two adjacent bits of one code memory word, both of which then read as the AND
  // of the two stored bits. A solid background stores equal bits there and cannot see it.
  bit code_bridge = 1'b0;
  int unsigned code_bridge_word = 300;
  int unsigned code_bridge_bit = 4;

endpackage
