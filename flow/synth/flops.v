// Flop mapping to QN-only cells

// Keep the register's value in the cell and take it out through an inverter
// on QN, so that every flop holds the same state as its RTL register. The
// inverter sits on the output side, where ABC merges it into the logic that
// reads the register. (Storing the inverted data with the inverter on the D
// side times the same, but a register-by-register comparison with the RTL
// then reads every register as different.)
module \$_DFF_P_ (input D, input C, output Q);
  wire state_n;
  DFFHQNx1_ASAP7_75t_R _TECHMAP_REPLACE_ (.CLK(C), .D(D), .QN(state_n));
  \$_NOT_ inverter (.A(state_n), .Y(Q));
endmodule

module \$_DFF_N_ (input D, input C, output Q);
  wire state_n;
  DFFLQNx1_ASAP7_75t_R _TECHMAP_REPLACE_ (.CLK(C), .D(D), .QN(state_n));
  \$_NOT_ inverter (.A(state_n), .Y(Q));
endmodule
