// Two clock gates that break the enable rule: one behind a pin, one six cells deep
module iocu_slice(clk_core, nt_valid, d, q);
  input clk_core;
  wire clk_core;
  input nt_valid;
  wire nt_valid;
  input [7:0] d;
  wire [7:0] d;
  output [1:0] q;
  wire [1:0] q;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  DFFHQNx1_ASAP7_75t_L start_reg (
    .CLK(clk_core),
    .D(d[0]),
    .QN(_00_)
  );
  INVx1_ASAP7_75t_R _10_ (
    .A(_00_),
    .Y(_01_)
  );
  INVx1_ASAP7_75t_R _11_ (
    .A(_01_),
    .Y(_02_)
  );
  AND2x2_ASAP7_75t_R _12_ (
    .A(_02_),
    .B(d[1]),
    .Y(_03_)
  );
  BUFx2_ASAP7_75t_R _13_ (
    .A(_03_),
    .Y(_04_)
  );
  OR2x2_ASAP7_75t_R _14_ (
    .A(_04_),
    .B(d[2]),
    .Y(_05_)
  );
  INVx1_ASAP7_75t_R _15_ (
    .A(_05_),
    .Y(_06_)
  );
  INVx1_ASAP7_75t_R _16_ (
    .A(_06_),
    .Y(_07_)
  );
  ICGx1_ASAP7_75t_L clock_gate_0 (
    .CLK(clk_core),
    .ENA(nt_valid),
    .GCLK(_08_),
    .SE(1'b0)
  );
  ICGx1_ASAP7_75t_L clock_gate_1 (
    .CLK(clk_core),
    .ENA(_07_),
    .GCLK(_09_),
    .SE(1'b0)
  );
  DFFHQNx1_ASAP7_75t_L gated_reg (
    .CLK(_08_),
    .D(d[3]),
    .QN(q[0])
  );
  DFFHQNx1_ASAP7_75t_L deep_reg (
    .CLK(_09_),
    .D(d[4]),
    .QN(q[1])
  );
endmodule
