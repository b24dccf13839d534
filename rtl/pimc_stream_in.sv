module pimc_stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clearing,
  input  logic [31:0] s_axis_dl0_tdata,
  input  logic        s_axis_dl0_tvalid,
  input  logic [31:0] s_axis_dl1_tdata,
  input  logic        s_axis_dl1_tvalid,
  output logic        dl0_ready,
  output logic        dl1_ready,
  output logic [63:0] pair_data,
  output logic        pair_valid,
  input  logic        pair_pop
);

  // each carrier has its own two-entry buffer and registered ready, so a
  // sample moves in the cycle of its own handshake; pair k is the head of
  // both buffers, sample k of each carrier
  logic        head0_valid;
  logic        head1_valid;
  logic        pop;

  assign pair_valid = head0_valid && head1_valid;
  assign pop = pair_valid && pair_pop;

  pimc_stream_carrier u_carrier0 (
    .clk(clk),
    .rst_n(rst_n),
    .clearing(clearing),
    .tdata(s_axis_dl0_tdata),
    .tvalid(s_axis_dl0_tvalid),
    .ready(dl0_ready),
    .head_data(pair_data[31:0]),
    .head_valid(head0_valid),
    .pop(pop)
  );

  pimc_stream_carrier u_carrier1 (
    .clk(clk),
    .rst_n(rst_n),
    .clearing(clearing),
    .tdata(s_axis_dl1_tdata),
    .tvalid(s_axis_dl1_tvalid),
    .ready(dl1_ready),
    .head_data(pair_data[63:32]),
    .head_valid(head1_valid),
    .pop(pop)
  );

endmodule
