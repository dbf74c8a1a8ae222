// Flop mapping to QN-only cells

// Store the inverted data, so that QN gives the register's value. The
// inverter then sits on the D side, where ABC merges it into the logic, and
// an output port is driven by the flop itself.
module \$_DFF_P_ (input D, input C, output Q);
  wire data_n;
  \$_NOT_ inverter (.A(D), .Y(data_n));
  DFFHQNx1_ASAP7_75t_R _TECHMAP_REPLACE_ (.CLK(C), .D(data_n), .QN(Q));
endmodule

module \$_DFF_N_ (input D, input C, output Q);
  wire data_n;
  \$_NOT_ inverter (.A(D), .Y(data_n));
  DFFLQNx1_ASAP7_75t_R _TECHMAP_REPLACE_ (.CLK(C), .D(data_n), .QN(Q));
endmodule
