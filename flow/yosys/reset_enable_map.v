// Reset-over-enable flops recast as enable-over-reset, so that clockgate can take them

// Behind a clock gate such a flop would miss its reset, so the active reset joins the
// enable (en | reset) and the bank still shares one gate. The OR is an $_ORNOT_ on the
// inactive reset, the only cell of that type before ABC, so the script can find the
// banks that clockgate left alone and undo the recast with RESET_ENABLE_UNDO.

`ifndef RESET_ENABLE_UNDO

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

    wire enable_active = ENABLE_POLARITY ? E : ~E;
    wire reset_inactive = RESET_POLARITY ? ~R : R;
    wire enable_or_reset;

    \$_ORNOT_ enable_or (.A(enable_active), .B(reset_inactive), .Y(enable_or_reset));

    $sdffce #(
        .WIDTH(1),
        .CLK_POLARITY(CLOCK_POLARITY),
        .EN_POLARITY(1'b1),
        .SRST_POLARITY(RESET_POLARITY),
        .SRST_VALUE(RESET_VALUE)
    ) _TECHMAP_REPLACE_ (
        .CLK(C),
        .SRST(R),
        .EN(enable_or_reset),
        .D(D),
        .Q(Q)
    );
endmodule

`else

// The enable alone, for banks without a clock gate
(* techmap_celltype = "$_ORNOT_" *)
module reset_enable_undo (A, B, Y);
    input A;
    input B;
    output Y;

    assign Y = A;
endmodule

`endif
