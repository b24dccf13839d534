// behavioural clock gates for the project's own simulations; sign-off
// builds its own from Liberty
module ICGx1_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx2_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx2_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx3_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx4_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx5_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx6p67DC_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx8DC_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
