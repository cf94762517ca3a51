// A flop whose synchronous reset overrides its enable is rebuilt as an
// enabled flop that is also enabled by the reset, with the reset value on D.
// clockgate can then gate it, and the reset still acts while the enable is low.
(* techmap_celltype = "$_SDFFE_PP0P_ $_SDFFE_PP1P_ $_SDFFE_PP0N_ $_SDFFE_PP1N_ $_SDFFE_PN0P_ $_SDFFE_PN1P_ $_SDFFE_PN0N_ $_SDFFE_PN1N_" *)
module sdffe_to_dffe (
  input  C,
  input  R,
  input  E,
  input  D,
  output Q
);

  parameter _TECHMAP_CELLTYPE_ = "";

  localparam RESET_HIGH = _TECHMAP_CELLTYPE_[31:24] == "P";
  localparam RESET_VALUE = _TECHMAP_CELLTYPE_[23:16] == "1";
  localparam ENABLE_HIGH = _TECHMAP_CELLTYPE_[15:8] == "P";

  wire reset = RESET_HIGH ? R : !R;
  wire enable = ENABLE_HIGH ? E : !E;

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C (C),
    .E (enable | reset),
    .D (reset ? RESET_VALUE : D),
    .Q (Q)
  );

endmodule

(* techmap_celltype = "$_SDFFCE_PP0P_ $_SDFFCE_PP1P_ $_SDFFCE_PP0N_ $_SDFFCE_PP1N_ $_SDFFCE_PN0P_ $_SDFFCE_PN1P_ $_SDFFCE_PN0N_ $_SDFFCE_PN1N_" *)
module sdffce_to_dffe (
  input  C,
  input  R,
  input  E,
  input  D,
  output Q
);

  parameter _TECHMAP_CELLTYPE_ = "";

  localparam RESET_HIGH = _TECHMAP_CELLTYPE_[31:24] == "P";
  localparam RESET_VALUE = _TECHMAP_CELLTYPE_[23:16] == "1";
  localparam ENABLE_HIGH = _TECHMAP_CELLTYPE_[15:8] == "P";

  wire reset = RESET_HIGH ? R : !R;
  wire enable = ENABLE_HIGH ? E : !E;

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C (C),
    .E (enable),
    .D (reset ? RESET_VALUE : D),
    .Q (Q)
  );

endmodule
