module pimc_cancel #(
  parameter int N_LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  // uplink in and cleaned uplink out
  input  logic [31:0]           s_axis_ul_tdata,
  input  logic                  s_axis_ul_tvalid,
  output logic                  s_axis_ul_tready,
  output logic [31:0]           m_axis_ul_tdata,
  output logic                  m_axis_ul_tvalid,
  input  logic                  m_axis_ul_tready,
  // mode
  input  logic                  cfg_bypass,
  input  logic                  bypass_active,
  input  logic                  bypass_next,
  // lane accumulators in carry-save form
  input  logic                  sum_valid,
  input  logic [N_LANES*54-1:0] real_sum,
  input  logic [N_LANES*54-1:0] real_carry,
  input  logic [N_LANES*54-1:0] imag_sum,
  input  logic [N_LANES*54-1:0] imag_carry,
  input  logic                  zero_sweep,
  // accepted samples and residuals
  output logic                  ul_accept,
  output logic                  accept_estimated,
  output logic [31:0]           accepted_sample,
  output logic                  residual_valid,
  output logic [31:0]           residual
);

  // lane sum with the rounding offset of round_24, reduced to two rows.
  // Each lane's rows give its sum modulo 2^54. A lane sum stays within 2^50,
  // so the total of up to four lanes is exact in 54 bits.
  logic [53:0] reduced_real_sum;
  logic [53:0] reduced_real_carry;
  logic [53:0] reduced_imag_sum;
  logic [53:0] reduced_imag_carry;

  function automatic logic [107:0] compress(logic [53:0] a, logic [53:0] b, logic [53:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  always_comb begin
    logic [107:0] rows;
    rows = compress(54'd8388608, real_sum[53:0], real_carry[53:0]);
    for (int l = 1; l < N_LANES; l++) begin
      rows = compress(rows[53:0], rows[107:54], real_sum[54*l +: 54]);
      rows = compress(rows[53:0], rows[107:54], real_carry[54*l +: 54]);
    end
    reduced_real_sum = rows[53:0];
    reduced_real_carry = rows[107:54];
    rows = compress(54'd8388608, imag_sum[53:0], imag_carry[53:0]);
    for (int l = 1; l < N_LANES; l++) begin
      rows = compress(rows[53:0], rows[107:54], imag_sum[54*l +: 54]);
      rows = compress(rows[53:0], rows[107:54], imag_carry[54*l +: 54]);
    end
    reduced_imag_sum = rows[53:0];
    reduced_imag_carry = rows[107:54];
  end

  logic        reduced_valid;
  logic [53:0] total_real_sum;
  logic [53:0] total_real_carry;
  logic [53:0] total_imag_sum;
  logic [53:0] total_imag_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduced_valid <= 1'b0;
    end else begin
      reduced_valid <= sum_valid;
    end
    if (sum_valid) begin
      total_real_sum <= reduced_real_sum;
      total_real_carry <= reduced_real_carry;
      total_imag_sum <= reduced_imag_sum;
      total_imag_carry <= reduced_imag_carry;
    end
  end

  // final add, y = sat_18(round_24(S))
  logic [53:0]        total_real;
  logic [53:0]        total_imag;
  logic signed [29:0] rounded_real;
  logic signed [29:0] rounded_imag;

  assign total_real = total_real_sum + total_real_carry;
  assign total_imag = total_imag_sum + total_imag_carry;
  assign rounded_real = total_real[53:24];
  assign rounded_imag = total_imag[53:24];

  function automatic logic [17:0] saturate_18(logic signed [29:0] value);
    if (value > 30'sd131071) begin
      return 18'h1ffff;
    end else if (value < -30'sd131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

  // estimate queue, in sample order. the uplink tvalid arrives late, so it
  // moves only the read pointer, the count and the input register's valid
  logic [35:0] estimate [2];
  logic [1:0]  count;
  logic [1:0]  next_count;
  logic        read_pointer;
  logic        write_pointer;
  logic        push;
  logic [35:0] push_value;
  logic        accept;
  logic        pop;

  assign push = (reduced_valid || zero_sweep) && !bypass_active;
  assign push_value = zero_sweep ? '0 : {saturate_18(rounded_imag), saturate_18(rounded_real)};
  assign accept = s_axis_ul_tvalid && s_axis_ul_tready;
  assign pop = accept && !bypass_active;
  assign next_count = bypass_next ? 2'd0 : count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n || bypass_active) begin
      count <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      count <= next_count;
      read_pointer <= read_pointer ^ pop;
      write_pointer <= write_pointer ^ push;
    end
    if (push) begin
      estimate[write_pointer] <= push_value;
    end
  end

  // input register, loaded whenever ready since the pipeline is then empty
  logic        stage_1;
  logic [35:0] estimate_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
      ul_accept <= 1'b0;
    end else begin
      stage_1 <= accept;
      ul_accept <= accept;
    end
    if (s_axis_ul_tready) begin
      accepted_sample <= s_axis_ul_tdata;
      estimate_1 <= bypass_active ? '0 : estimate[read_pointer];
      accept_estimated <= !bypass_active;
    end
  end

  // subtract and saturate
  logic signed [18:0] difference_real;
  logic signed [18:0] difference_imag;

  function automatic logic [15:0] saturate_16(logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  assign difference_real = 19'($signed(accepted_sample[15:0])) - 19'($signed(estimate_1[17:0]));
  assign difference_imag = 19'($signed(accepted_sample[31:16])) - 19'($signed(estimate_1[35:18]));

  logic stage_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_2 <= 1'b0;
      residual_valid <= 1'b0;
    end else begin
      stage_2 <= stage_1;
      residual_valid <= stage_1 && accept_estimated;
    end
    if (stage_1) begin
      residual <= {saturate_16(difference_imag), saturate_16(difference_real)};
    end
  end

  // output register
  logic out_next;

  assign out_next = stage_2 || (m_axis_ul_tvalid && !m_axis_ul_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_ul_tvalid <= 1'b0;
    end else begin
      m_axis_ul_tvalid <= out_next;
    end
    if (stage_2) begin
      m_axis_ul_tdata <= residual;
    end
  end

  // one sample in flight, so the output register is free when it arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_ul_tready <= 1'b0;
    end else begin
      s_axis_ul_tready <= !accept && !stage_1 && !out_next
                          && ((!bypass_next && (count != 2'd0 || push)) || (bypass_next && cfg_bypass));
    end
  end

endmodule
