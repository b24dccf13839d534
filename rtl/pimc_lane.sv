module pimc_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         force_on,
  input  logic         lane_wanted,
  input  logic         update_wanted,
  // sweep commands
  input  logic         command_read,
  input  logic         command_mac,
  input  logic         command_first,
  input  logic         command_last,
  input  logic         command_fresh,
  input  logic         command_update,
  input  logic [4:0]   command_tap,
  input  logic         command_history_read,
  input  logic [4:0]   command_history_address,
  input  logic         command_history_write,
  input  logic [4:0]   command_history_write_address,
  input  logic         clearing,
  input  logic [6:0]   clear_address,
  input  logic [15:0]  residual_m,
  input  logic [5:0]   residual_s,
  input  logic [45:0]  basis,
  // results
  output logic [45:0]  tap_data,
  output logic         sum_valid,
  output logic [53:0]  accumulator_real_sum,
  output logic [53:0]  accumulator_real_carry,
  output logic [53:0]  accumulator_imag_sum,
  output logic [53:0]  accumulator_imag_carry
);

  logic lane_enable;
  logic update_enable;
  logic lane_clk;
  logic update_clk;

  // root gates
  always_ff @(posedge clk) begin
    lane_enable <= !rst_n || force_on || lane_wanted;
    update_enable <= !rst_n || force_on || update_wanted;
  end

  pimc_clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_enable),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  pimc_clock_gate u_update_gate (
    .clk(clk),
    .enable(update_enable),
    .test_enable(scan_en),
    .gated_clk(update_clk)
  );

  // commands at the lane edge
  logic       read_1;
  logic       mac_1;
  logic       first_1;
  logic       last_1;
  logic       fresh_1;
  logic       update_1;
  logic [4:0] tap_1;
  logic       history_read_1;
  logic [4:0] history_address_1;
  logic       history_write_1;
  logic [4:0] history_write_address_1;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      mac_1 <= 1'b0;
      history_read_1 <= 1'b0;
      history_write_1 <= 1'b0;
    end else begin
      read_1 <= command_read;
      mac_1 <= command_mac;
      history_read_1 <= command_history_read;
      history_write_1 <= command_history_write;
    end
    first_1 <= command_first;
    last_1 <= command_last;
    fresh_1 <= command_fresh;
    update_1 <= command_update;
    tap_1 <= command_tap;
    history_address_1 <= command_history_address;
    history_write_address_1 <= command_history_write_address;
  end

  // memories
  logic [45:0] history_read_data;
  logic [45:0] tap_read_data;
  logic        tap_write;
  logic [4:0]  tap_write_address;
  logic [45:0] tap_write_data;

  pimc_sram_rf32x46 u_history (
    .read_clk(lane_clk),
    .read_enable(history_read_1),
    .read_address(history_address_1),
    .read_data(history_read_data),
    .write_clk(lane_clk),
    .write_enable(history_write_1),
    .write_address(history_write_address_1),
    .write_data(basis)
  );

  pimc_sram_rf32x46 u_taps (
    .read_clk(lane_clk),
    .read_enable(read_1),
    .read_address(tap_1),
    .read_data(tap_read_data),
    .write_clk(update_clk),
    .write_enable(tap_write),
    .write_address(tap_write_address),
    .write_data(tap_write_data)
  );

  // access cycle
  logic       read_2;
  logic       mac_2;
  logic       first_2;
  logic       last_2;
  logic       fresh_2;
  logic       update_2;
  logic [4:0] tap_2;
  logic       history_read_2;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      read_2 <= 1'b0;
      mac_2 <= 1'b0;
    end else begin
      read_2 <= read_1;
      mac_2 <= mac_1;
    end
    first_2 <= first_1;
    last_2 <= last_1;
    fresh_2 <= fresh_1;
    update_2 <= update_1 && mac_1;
    history_read_2 <= history_read_1;
  end

  // read data registers, unwritten history words read as zero
  logic        mac_3;
  logic        first_3;
  logic        last_3;
  logic        fresh_3;
  logic        update_3;
  logic [4:0]  tap_3;
  logic [45:0] history_data;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      mac_3 <= 1'b0;
      update_3 <= 1'b0;
    end else begin
      mac_3 <= mac_2;
      update_3 <= update_2;
    end
    first_3 <= first_2;
    last_3 <= last_2;
    fresh_3 <= fresh_2;
    if (read_2) begin
      tap_data <= tap_read_data;
    end
    if (mac_2) begin
      history_data <= history_read_2 ? history_read_data : '0;
    end
  end

  // update basis, two reads back or an evicted sample for taps 31 and 30.
  // the first full sweep after a restart finds no evicted samples, because the
  // two sweeps before it read nothing
  logic [45:0] history_delay_1;
  logic [45:0] history_delay_2;
  logic [45:0] evicted_newer;
  logic [45:0] evicted_older;
  logic [45:0] update_basis;

  // the evicted samples are taken in every sweep, frozen or not, because the
  // next two sweeps may update
  always_ff @(posedge lane_clk) begin
    if (mac_3 && first_3) begin
      evicted_newer <= history_data;
      evicted_older <= fresh_3 ? '0 : evicted_newer;
    end
  end

  // tap index and delay line of the update. tap_2 takes the first edge that
  // the update gate passes, one cycle after the command that opens it
  always_ff @(posedge update_clk) begin
    if (update_1 && mac_1) begin
      tap_2 <= tap_1;
    end
    if (update_2) begin
      tap_3 <= tap_2;
    end
    if (update_3) begin
      history_delay_1 <= history_data;
      history_delay_2 <= history_delay_1;
    end
  end

  // the choice is made in stage 2, so the update multipliers start from a
  // flip-flop. stage 3 is empty only ahead of tap 0, after the sweep waited
  // for its basis write
  always_ff @(posedge update_clk) begin
    if (update_2) begin
      if (tap_2 < 5'd30) begin
        update_basis <= update_3 ? history_delay_1 : history_delay_2;
      end else if (tap_2 == 5'd30) begin
        update_basis <= fresh_3 ? '0 : evicted_newer;
      end else begin
        update_basis <= fresh_2 ? '0 : evicted_older;
      end
    end
  end

  // pre-adds of the three-product multiply, kept off the macro read path
  logic               mac_4;
  logic               first_4;
  logic               last_4;
  logic signed [22:0] basis_real;
  logic signed [22:0] tap_real;
  logic signed [22:0] tap_imag;
  logic signed [23:0] tap_sum;
  logic signed [23:0] basis_difference;
  logic signed [23:0] basis_sum;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      mac_4 <= 1'b0;
    end else begin
      mac_4 <= mac_3;
    end
    first_4 <= first_3;
    last_4 <= last_3;
    if (mac_3) begin
      basis_real <= history_data[22:0];
      tap_real <= tap_data[22:0];
      tap_imag <= tap_data[45:23];
      tap_sum <= 24'($signed(tap_data[22:0])) + 24'($signed(tap_data[45:23]));
      basis_difference <= 24'($signed(history_data[45:23])) - 24'($signed(history_data[22:0]));
      basis_sum <= 24'($signed(history_data[22:0])) + 24'($signed(history_data[45:23]));
    end
  end

  // k1 = br (wr + wi), k2 = wr (bi - br), k3 = -wi (br + bi).
  // the tap side is recoded in all three, since its digits change less often
  // than those of the basis
  logic [53:0] k1_sum;
  logic [53:0] k1_carry;
  logic [53:0] k2_sum;
  logic [53:0] k2_carry;
  logic [53:0] k3_sum;
  logic [53:0] k3_carry;

  pimc_booth_mult #(.A_WIDTH(24), .B_WIDTH(23), .WIDTH(54), .NEGATE(1'b0)) u_k1 (
    .a(tap_sum),
    .b(basis_real),
    .sum(k1_sum),
    .carry(k1_carry)
  );

  pimc_booth_mult #(.A_WIDTH(23), .B_WIDTH(24), .WIDTH(54), .NEGATE(1'b0)) u_k2 (
    .a(tap_real),
    .b(basis_difference),
    .sum(k2_sum),
    .carry(k2_carry)
  );

  pimc_booth_mult #(.A_WIDTH(23), .B_WIDTH(24), .WIDTH(54), .NEGATE(1'b1)) u_k3 (
    .a(tap_imag),
    .b(basis_sum),
    .sum(k3_sum),
    .carry(k3_carry)
  );

  logic        mac_5;
  logic        first_5;
  logic        last_5;
  logic [53:0] k1_sum_5;
  logic [53:0] k1_carry_5;
  logic [53:0] k2_sum_5;
  logic [53:0] k2_carry_5;
  logic [53:0] k3_sum_5;
  logic [53:0] k3_carry_5;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      mac_5 <= 1'b0;
    end else begin
      mac_5 <= mac_4;
    end
    first_5 <= first_4;
    last_5 <= last_4;
    if (mac_4) begin
      k1_sum_5 <= k1_sum;
      k1_carry_5 <= k1_carry;
      k2_sum_5 <= k2_sum;
      k2_carry_5 <= k2_carry;
      k3_sum_5 <= k3_sum;
      k3_carry_5 <= k3_carry;
    end
  end

  // real = k1 + k3, imag = k1 + k2
  logic [53:0] product_real_sum;
  logic [53:0] product_real_carry;
  logic [53:0] product_imag_sum;
  logic [53:0] product_imag_carry;

  pimc_csa42 #(.WIDTH(54)) u_product_real (
    .a(k1_sum_5),
    .b(k1_carry_5),
    .c(k3_sum_5),
    .d(k3_carry_5),
    .sum(product_real_sum),
    .carry(product_real_carry)
  );

  pimc_csa42 #(.WIDTH(54)) u_product_imag (
    .a(k1_sum_5),
    .b(k1_carry_5),
    .c(k2_sum_5),
    .d(k2_carry_5),
    .sum(product_imag_sum),
    .carry(product_imag_carry)
  );

  logic        mac_6;
  logic        first_6;
  logic        last_6;
  logic [53:0] real_sum_6;
  logic [53:0] real_carry_6;
  logic [53:0] imag_sum_6;
  logic [53:0] imag_carry_6;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      mac_6 <= 1'b0;
    end else begin
      mac_6 <= mac_5;
    end
    first_6 <= first_5;
    last_6 <= last_5;
    if (mac_5) begin
      real_sum_6 <= product_real_sum;
      real_carry_6 <= product_real_carry;
      imag_sum_6 <= product_imag_sum;
      imag_carry_6 <= product_imag_carry;
    end
  end

  // carry-save accumulate, one 4:2 level in the loop.
  // the carry-propagate add follows the sweep in the cancel unit, where the
  // lanes are summed
  logic [53:0] next_real_sum;
  logic [53:0] next_real_carry;
  logic [53:0] next_imag_sum;
  logic [53:0] next_imag_carry;
  logic [53:0] keep;

  assign keep = {54{!first_6}};

  pimc_csa42 #(.WIDTH(54)) u_accumulate_real (
    .a(accumulator_real_sum & keep),
    .b(accumulator_real_carry & keep),
    .c(real_sum_6),
    .d(real_carry_6),
    .sum(next_real_sum),
    .carry(next_real_carry)
  );

  pimc_csa42 #(.WIDTH(54)) u_accumulate_imag (
    .a(accumulator_imag_sum & keep),
    .b(accumulator_imag_carry & keep),
    .c(imag_sum_6),
    .d(imag_carry_6),
    .sum(next_imag_sum),
    .carry(next_imag_carry)
  );

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= mac_6 && last_6;
    end
    if (mac_6) begin
      accumulator_real_sum <= next_real_sum;
      accumulator_real_carry <= next_real_carry;
      accumulator_imag_sum <= next_imag_sum;
      accumulator_imag_carry <= next_imag_carry;
    end
  end

  // tap update, dw = round_s(m * conj(b)) and w = sat_23(w + dw)
  logic signed [7:0]  m_real;
  logic signed [7:0]  m_imag;
  logic [5:0]         shift_3;

  always_ff @(posedge update_clk) begin
    if (update_2 && first_2) begin
      m_real <= residual_m[7:0];
      m_imag <= residual_m[15:8];
      shift_3 <= residual_s;
    end
  end

  logic [32:0] rr_sum;
  logic [32:0] rr_carry;
  logic [32:0] qq_sum;
  logic [32:0] qq_carry;
  logic [32:0] qr_sum;
  logic [32:0] qr_carry;
  logic [32:0] ri_sum;
  logic [32:0] ri_carry;
  logic [32:0] update_real_sum;
  logic [32:0] update_real_carry;
  logic [32:0] update_imag_sum;
  logic [32:0] update_imag_carry;

  pimc_booth_mult #(.A_WIDTH(8), .B_WIDTH(23), .WIDTH(33), .NEGATE(1'b0)) u_m_real_b_real (
    .a(m_real),
    .b(update_basis[22:0]),
    .sum(rr_sum),
    .carry(rr_carry)
  );

  pimc_booth_mult #(.A_WIDTH(8), .B_WIDTH(23), .WIDTH(33), .NEGATE(1'b0)) u_m_imag_b_imag (
    .a(m_imag),
    .b(update_basis[45:23]),
    .sum(qq_sum),
    .carry(qq_carry)
  );

  pimc_booth_mult #(.A_WIDTH(8), .B_WIDTH(23), .WIDTH(33), .NEGATE(1'b0)) u_m_imag_b_real (
    .a(m_imag),
    .b(update_basis[22:0]),
    .sum(qr_sum),
    .carry(qr_carry)
  );

  pimc_booth_mult #(.A_WIDTH(8), .B_WIDTH(23), .WIDTH(33), .NEGATE(1'b1)) u_m_real_b_imag (
    .a(m_real),
    .b(update_basis[45:23]),
    .sum(ri_sum),
    .carry(ri_carry)
  );

  pimc_csa42 #(.WIDTH(33)) u_update_real (
    .a(rr_sum),
    .b(rr_carry),
    .c(qq_sum),
    .d(qq_carry),
    .sum(update_real_sum),
    .carry(update_real_carry)
  );

  pimc_csa42 #(.WIDTH(33)) u_update_imag (
    .a(qr_sum),
    .b(qr_carry),
    .c(ri_sum),
    .d(ri_carry),
    .sum(update_imag_sum),
    .carry(update_imag_carry)
  );

  logic        update_4;
  logic [4:0]  update_tap_4;
  logic [5:0]  shift_4;
  logic [45:0] tap_4;
  logic [32:0] p_real_sum_4;
  logic [32:0] p_real_carry_4;
  logic [32:0] p_imag_sum_4;
  logic [32:0] p_imag_carry_4;

  always_ff @(posedge update_clk) begin
    if (!rst_n) begin
      update_4 <= 1'b0;
    end else begin
      update_4 <= update_3;
    end
    if (update_3) begin
      update_tap_4 <= tap_3;
      shift_4 <= shift_3;
      tap_4 <= tap_data;
      p_real_sum_4 <= update_real_sum;
      p_real_carry_4 <= update_real_carry;
      p_imag_sum_4 <= update_imag_sum;
      p_imag_carry_4 <= update_imag_carry;
    end
  end

  // twice the product shifted right by s, so that round_s is one add
  logic signed [32:0] p_real;
  logic signed [32:0] p_imag;
  logic signed [33:0] shifted_real;
  logic signed [33:0] shifted_imag;

  assign p_real = p_real_sum_4 + p_real_carry_4;
  assign p_imag = p_imag_sum_4 + p_imag_carry_4;
  assign shifted_real = $signed({p_real, 1'b0}) >>> shift_4;
  assign shifted_imag = $signed({p_imag, 1'b0}) >>> shift_4;

  logic        update_5;
  logic [4:0]  update_tap_5;
  logic        round_5;
  logic [45:0] tap_5;
  logic [33:0] shifted_real_5;
  logic [33:0] shifted_imag_5;

  always_ff @(posedge update_clk) begin
    if (!rst_n) begin
      update_5 <= 1'b0;
    end else begin
      update_5 <= update_4;
    end
    if (update_4) begin
      update_tap_5 <= update_tap_4;
      round_5 <= shift_4 != 6'd0;
      tap_5 <= tap_4;
      shifted_real_5 <= shifted_real;
      shifted_imag_5 <= shifted_imag;
    end
  end

  logic signed [34:0] twice_real;
  logic signed [34:0] twice_imag;
  logic signed [33:0] new_real;
  logic signed [33:0] new_imag;
  logic [22:0]        saturated_real;
  logic [22:0]        saturated_imag;

  assign twice_real = 35'($signed({tap_5[22:0], 1'b0})) + 35'($signed(shifted_real_5)) + 35'(round_5);
  assign twice_imag = 35'($signed({tap_5[45:23], 1'b0})) + 35'($signed(shifted_imag_5)) + 35'(round_5);
  assign new_real = twice_real[34:1];
  assign new_imag = twice_imag[34:1];

  always_comb begin
    saturated_real = new_real[22:0];
    if (new_real > 34'sd4194303) begin
      saturated_real = 23'h3fffff;
    end else if (new_real < -34'sd4194304) begin
      saturated_real = 23'h400000;
    end
    saturated_imag = new_imag[22:0];
    if (new_imag > 34'sd4194303) begin
      saturated_imag = 23'h3fffff;
    end else if (new_imag < -34'sd4194304) begin
      saturated_imag = 23'h400000;
    end
  end

  // tap write, or the clear sweep
  always_ff @(posedge update_clk) begin
    if (!rst_n) begin
      tap_write <= 1'b0;
    end else begin
      tap_write <= update_5 || (clearing && clear_address[6:5] == 2'd0);
    end
    if (clearing) begin
      tap_write_address <= clear_address[4:0];
      tap_write_data <= '0;
    end else if (update_5) begin
      tap_write_address <= update_tap_5;
      tap_write_data <= {saturated_imag, saturated_real};
    end
  end

endmodule
