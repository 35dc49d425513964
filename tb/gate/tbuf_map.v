// ============================================================================
// tbuf_map.v    Pad tristate cells back to plain assignments
// ============================================================================
// The netlist writer prints a single-bit tristate cell as an instance, which
// no simulation library defines, so it is mapped back to a conditional
// assignment with the same meaning.
module \$_TBUF_ (input A, input E, output Y);
  assign Y = E ? A : 1'bz;
endmodule
