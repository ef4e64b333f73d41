// Synchronous reset gates

// Force the next state with a kit cell
// The gate is a black box to ABC, so the reset value reaches the flop even
// while the rest of the next-state logic is unknown. RESET_AND and RESET_OR
// name the kit cells and are defined by the flow.
module sync_reset_gate (A, R, Y);
  parameter RESET_HIGH = 1;
  parameter RESET_VALUE = 0;
  input A, R;
  output Y;

  wire reset_low;

  generate
    if (RESET_VALUE == 0 && RESET_HIGH) begin
      \$_NOT_ \$invert (.A(R), .Y(reset_low));
      `RESET_AND \$gate (.A(A), .B(reset_low), .Y(Y));
    end else if (RESET_VALUE == 0) begin
      `RESET_AND \$gate (.A(A), .B(R), .Y(Y));
    end else if (RESET_HIGH) begin
      `RESET_OR \$gate (.A(A), .B(R), .Y(Y));
    end else begin
      \$_NOT_ \$invert (.A(R), .Y(reset_low));
      `RESET_OR \$gate (.A(A), .B(reset_low), .Y(Y));
    end
  endgenerate
endmodule

// Place a plain flop under the register's name
module sync_reset_flop (C, D, Q);
  parameter CLOCK_RISING = 1;
  input C, D;
  output Q;

  generate
    if (CLOCK_RISING)
      \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(D), .Q(Q));
    else
      \$_DFF_N_ _TECHMAP_REPLACE_ (.C(C), .D(D), .Q(Q));
  endgenerate
endmodule

// Reset without enable
// The type name reads $_SDFF_<clock><reset><value>_.
(* techmap_celltype = "$_SDFF_[NP][NP][01]_" *)
module sync_reset_sdff (C, R, D, Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  localparam clock_rising = _TECHMAP_CELLTYPE_[31:24] == "P";
  localparam reset_high = _TECHMAP_CELLTYPE_[23:16] == "P";
  localparam reset_value = _TECHMAP_CELLTYPE_[15:8] == "1";
  input C, R, D;
  output Q;

  wire next;

  sync_reset_gate #(.RESET_HIGH(reset_high), .RESET_VALUE(reset_value))
    \$reset (.A(D), .R(R), .Y(next));
  sync_reset_flop #(.CLOCK_RISING(clock_rising)) _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

// Reset over enable
// The type name reads $_SDFFE_<clock><reset><value><enable>_. The hold mux
// sits ahead of the gate, so an asserted reset wins over any enable.
(* techmap_celltype = "$_SDFFE_[NP][NP][01][NP]_" *)
module sync_reset_sdffe (C, R, E, D, Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  localparam clock_rising = _TECHMAP_CELLTYPE_[39:32] == "P";
  localparam reset_high = _TECHMAP_CELLTYPE_[31:24] == "P";
  localparam reset_value = _TECHMAP_CELLTYPE_[23:16] == "1";
  localparam enable_high = _TECHMAP_CELLTYPE_[15:8] == "P";
  input C, R, E, D;
  output Q;

  wire held, next;

  // Hold the state while disabled
  if (enable_high)
    \$_MUX_ \$hold (.A(Q), .B(D), .S(E), .Y(held));
  else
    \$_MUX_ \$hold (.A(D), .B(Q), .S(E), .Y(held));

  sync_reset_gate #(.RESET_HIGH(reset_high), .RESET_VALUE(reset_value))
    \$reset (.A(held), .R(R), .Y(next));
  sync_reset_flop #(.CLOCK_RISING(clock_rising)) _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

// Reset under enable
// The type name reads $_SDFFCE_<clock><reset><value><enable>_. Here the reset
// only acts while the enable is asserted, so the gate is driven by reset and
// enable together. Driving it by the reset alone would clear a disabled flop.
(* techmap_celltype = "$_SDFFCE_[NP][NP][01][NP]_" *)
module sync_reset_sdffce (C, R, E, D, Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  localparam clock_rising = _TECHMAP_CELLTYPE_[39:32] == "P";
  localparam reset_high = _TECHMAP_CELLTYPE_[31:24] == "P";
  localparam reset_value = _TECHMAP_CELLTYPE_[23:16] == "1";
  localparam enable_high = _TECHMAP_CELLTYPE_[15:8] == "P";
  input C, R, E, D;
  output Q;

  wire held, reset_active, enable_active, reset_enabled, next;

  // Hold the state while disabled
  if (enable_high)
    \$_MUX_ \$hold (.A(Q), .B(D), .S(E), .Y(held));
  else
    \$_MUX_ \$hold (.A(D), .B(Q), .S(E), .Y(held));

  // Qualify the reset with the enable
  if (reset_high)
    assign reset_active = R;
  else
    \$_NOT_ \$reset_invert (.A(R), .Y(reset_active));
  if (enable_high)
    assign enable_active = E;
  else
    \$_NOT_ \$enable_invert (.A(E), .Y(enable_active));
  \$_AND_ \$qualify (.A(reset_active), .B(enable_active), .Y(reset_enabled));

  sync_reset_gate #(.RESET_HIGH(1), .RESET_VALUE(reset_value))
    \$reset (.A(held), .R(reset_enabled), .Y(next));
  sync_reset_flop #(.CLOCK_RISING(clock_rising)) _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule
