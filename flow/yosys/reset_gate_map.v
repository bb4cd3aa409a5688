// Synchronous resets as a kit gate in front of a plain flop

// The kit has no flop with a synchronous reset, so the reset becomes logic at D. ABC
// can merge that logic into the next state so that it reaches the reset value only
// for a known Q (a counter bit came out as q & ~q), and a four-state simulation then
// keeps the X through reset. We therefore end each such D in a kit AND2 (reset value
// 0) or OR2 (reset value 1), which ABC does not touch, fed by the reset term and the
// next state. The script names both cells with -D RESET_AND_CELL and -D RESET_OR_CELL.

module reset_gate (reset_active, next, gated);
    parameter RESET_VALUE = 0;
    input reset_active;
    input next;
    output gated;

    generate
        if (RESET_VALUE)
            `RESET_OR_CELL \$gate (.A(reset_active), .B(next), .Y(gated));
        else
            `RESET_AND_CELL \$gate (.A(~reset_active), .B(next), .Y(gated));
    endgenerate
endmodule

module plain_flop (C, D, Q);
    parameter CLOCK_POLARITY = 1;
    input C;
    input D;
    output Q;

    generate
        if (CLOCK_POLARITY)
            $_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(D), .Q(Q));
        else
            $_DFF_N_ _TECHMAP_REPLACE_ (.C(C), .D(D), .Q(Q));
    endgenerate
endmodule

(* techmap_celltype = "$_SDFF_PN0_ $_SDFF_PN1_ $_SDFF_PP0_ $_SDFF_PP1_ $_SDFF_NN0_ $_SDFF_NN1_ $_SDFF_NP0_ $_SDFF_NP1_" *)
module reset_flop (C, R, D, Q);
    parameter _TECHMAP_CELLTYPE_ = "";
    input C;
    input R;
    input D;
    output Q;

    localparam CLOCK_POLARITY = _TECHMAP_CELLTYPE_[31:24] == "P";
    localparam RESET_POLARITY = _TECHMAP_CELLTYPE_[23:16] == "P";
    localparam RESET_VALUE = _TECHMAP_CELLTYPE_[15:8] == "1";

    wire reset_active = RESET_POLARITY ? R : ~R;
    wire gated;

    reset_gate #(.RESET_VALUE(RESET_VALUE)) \$reset (.reset_active(reset_active), .next(D), .gated(gated));
    plain_flop #(.CLOCK_POLARITY(CLOCK_POLARITY)) _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

// Reset over enable
(* techmap_celltype = "$_SDFFE_PN0P_ $_SDFFE_PN1P_ $_SDFFE_PP0P_ $_SDFFE_PP1P_ $_SDFFE_PN0N_ $_SDFFE_PN1N_ $_SDFFE_PP0N_ $_SDFFE_PP1N_ $_SDFFE_NN0P_ $_SDFFE_NN1P_ $_SDFFE_NP0P_ $_SDFFE_NP1P_ $_SDFFE_NN0N_ $_SDFFE_NN1N_ $_SDFFE_NP0N_ $_SDFFE_NP1N_" *)
module reset_enable_flop (C, R, E, D, Q);
    parameter _TECHMAP_CELLTYPE_ = "";
    input C;
    input R;
    input E;
    input D;
    output Q;

    localparam CLOCK_POLARITY = _TECHMAP_CELLTYPE_[39:32] == "P";
    localparam RESET_POLARITY = _TECHMAP_CELLTYPE_[31:24] == "P";
    localparam RESET_VALUE = _TECHMAP_CELLTYPE_[23:16] == "1";
    localparam ENABLE_POLARITY = _TECHMAP_CELLTYPE_[15:8] == "P";

    wire reset_active = RESET_POLARITY ? R : ~R;
    wire enable_active = ENABLE_POLARITY ? E : ~E;
    wire next = enable_active ? D : Q;
    wire gated;

    reset_gate #(.RESET_VALUE(RESET_VALUE)) \$reset (.reset_active(reset_active), .next(next), .gated(gated));
    plain_flop #(.CLOCK_POLARITY(CLOCK_POLARITY)) _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

// Enable over reset
// The reset acts only in enabled cycles, so its term is reset and enable. In the
// banks that the reset and enable map recast, the enable already holds the reset,
// and ABC reduces the term to the reset alone.
(* techmap_celltype = "$_SDFFCE_PN0P_ $_SDFFCE_PN1P_ $_SDFFCE_PP0P_ $_SDFFCE_PP1P_ $_SDFFCE_PN0N_ $_SDFFCE_PN1N_ $_SDFFCE_PP0N_ $_SDFFCE_PP1N_ $_SDFFCE_NN0P_ $_SDFFCE_NN1P_ $_SDFFCE_NP0P_ $_SDFFCE_NP1P_ $_SDFFCE_NN0N_ $_SDFFCE_NN1N_ $_SDFFCE_NP0N_ $_SDFFCE_NP1N_" *)
module enable_reset_flop (C, R, E, D, Q);
    parameter _TECHMAP_CELLTYPE_ = "";
    input C;
    input R;
    input E;
    input D;
    output Q;

    localparam CLOCK_POLARITY = _TECHMAP_CELLTYPE_[39:32] == "P";
    localparam RESET_POLARITY = _TECHMAP_CELLTYPE_[31:24] == "P";
    localparam RESET_VALUE = _TECHMAP_CELLTYPE_[23:16] == "1";
    localparam ENABLE_POLARITY = _TECHMAP_CELLTYPE_[15:8] == "P";

    wire enable_active = ENABLE_POLARITY ? E : ~E;
    wire reset_active = (RESET_POLARITY ? R : ~R) & enable_active;
    wire next = enable_active ? D : Q;
    wire gated;

    reset_gate #(.RESET_VALUE(RESET_VALUE)) \$reset (.reset_active(reset_active), .next(next), .gated(gated));
    plain_flop #(.CLOCK_POLARITY(CLOCK_POLARITY)) _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule
