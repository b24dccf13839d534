module pimc_dtd (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clearing,
  input  logic [6:0]        clear_address,
  input  logic              force_on,
  input  logic              bypass_active,
  input  logic              restart,
  input  logic              dtd_take,
  input  logic [45:0]       dtd_x,
  input  logic [31:0]       dtd_y,
  input  logic [3:0]        cfg_ash,
  input  logic [5:0]        cfg_bin_lo,
  input  logic [5:0]        cfg_bin_hi,
  input  logic [15*17-1:0]  cfg_coh_thr,
  input  logic [16:0]       cfg_freeze_coh,
  input  logic [31:0]       cfg_freeze_pow,
  output logic [3:0]        dtd_index,
  output logic              dtd_freeze,
  output logic              dtd_decided,
  output logic              dtd_busy
);

  // Schedule of one sample, in cycles after the edge that takes it. The
  // first working read is issued in the take cycle itself.
  //   -1..10  working reads, stage by stage, x and y alternating
  //    1..12  transform chain, one butterfly a cycle
  //    2..13  multiplier: twiddle of each stored word
  //    4..15  working writes
  //   14, 15  multiplier: auto spectra, then cross spectrum, with the spectra reads
  //   16..19  spectra averaging, three cycles each, spectra writes in 19 and 20
  //   20, 21  multiplier: coherence denominator, numerator
  //   24..31  coherence division, added to the band sum at the next take
  //    1..15  decision of the finished block, in the last sample of a block

  function automatic logic [6:0] delay_address(logic [3:0] chain_step, logic [5:0] position);
    logic [5:0] offset;
    case (chain_step[3:1])
      3'd0: offset = {1'b0, position[4:0]};
      3'd1: offset = {2'b10, position[3:0]};
      3'd2: offset = {3'b110, position[2:0]};
      3'd3: offset = {4'b1110, position[1:0]};
      3'd4: offset = {5'b11110, position[0]};
      default: offset = 6'b111110;
    endcase
    return {chain_step[0], offset};
  endfunction

  // round(2^14 cos(2 pi i / 64)) for i = 0 to 16
  function automatic logic [15:0] quarter_wave(logic [4:0] i);
    case (i)
      5'd0: return 16'd16384;
      5'd1: return 16'd16305;
      5'd2: return 16'd16069;
      5'd3: return 16'd15679;
      5'd4: return 16'd15137;
      5'd5: return 16'd14449;
      5'd6: return 16'd13623;
      5'd7: return 16'd12665;
      5'd8: return 16'd11585;
      5'd9: return 16'd10394;
      5'd10: return 16'd9102;
      5'd11: return 16'd7723;
      5'd12: return 16'd6270;
      5'd13: return 16'd4756;
      5'd14: return 16'd3196;
      5'd15: return 16'd1606;
      default: return 16'd0;
    endcase
  endfunction

  function automatic logic [15:0] cosine(logic [4:0] e);
    if (e <= 5'd16) begin
      return quarter_wave(e);
    end
    return -quarter_wave(5'd0 - e);
  endfunction

  function automatic logic [15:0] sine(logic [4:0] e);
    if (e <= 5'd16) begin
      return quarter_wave(5'd16 - e);
    end
    return quarter_wave(e - 5'd16);
  endfunction

  function automatic logic [5:0] bit_length(logic [31:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  // inside -(2^16 - 1) .. 2^16 - 1, so that its square stays below 2^32
  function automatic logic fits_square(logic [31:0] value);
    return (value[31:16] == 16'h0000) || (value[31:16] == 16'hFFFF && value[15:0] != 16'h0000);
  endfunction

  // root clock gate
  logic gate_enable;
  logic detector_clk;
  logic restart_pending;
  logic restart_now;

  logic bypass_1;
  logic bypass_2;

  // the gate stays open for two cycles after bypass begins, because the
  // last uplink sample before bypass reaches dtd_take two cycles after it
  // is accepted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
      bypass_1 <= 1'b0;
      bypass_2 <= 1'b0;
    end else begin
      gate_enable <= force_on | ~bypass_active | ~bypass_1 | ~bypass_2 | dtd_take | dtd_busy;
      bypass_1 <= bypass_active;
      bypass_2 <= bypass_1;
    end
  end

  pimc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(detector_clk)
  );

  // a restart in a cycle with the gate closed is held until it opens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
    end else begin
      restart_pending <= (restart | restart_pending) & ~gate_enable;
    end
  end

  assign restart_now = restart | restart_pending;

  // sample and block bookkeeping
  logic [4:0] cycle;
  logic [5:0] position;
  logic [5:0] next_position;
  logic [5:0] next_bin;
  logic [5:0] output_index;
  logic restarted;
  logic collecting;
  logic collecting_now;
  logic deciding;
  logic output_valid;
  logic first_bin;
  logic in_band;
  logic [5:0] bin;
  logic [3:0] average_shift;
  logic [5:0] band_low;
  logic [5:0] band_high;
  logic [23:0] x_real;
  logic [23:0] x_imag;
  logic [23:0] y_real;
  logic [23:0] y_imag;

  assign next_position = (restart_now | restarted) ? 6'd0 : position + 6'd1;
  assign collecting_now = collecting & ~restart_now;

  // the transform's output in this sample is bin bitrev(position + 1)
  assign output_index = next_position + 6'd1;
  assign next_bin = {output_index[0], output_index[1], output_index[2], output_index[3], output_index[4], output_index[5]};

  always_ff @(posedge detector_clk) begin
    if (!rst_n) begin
      dtd_busy <= 1'b0;
      restarted <= 1'b1;
      collecting <= 1'b0;
      deciding <= 1'b0;
    end else if (dtd_take) begin
      dtd_busy <= 1'b1;
      restarted <= 1'b0;
      position <= next_position;
      collecting <= collecting_now | (next_position == 6'd63);
      deciding <= collecting_now & (next_position == 6'd63);
    end else begin
      if (dtd_busy && cycle == 5'd31) begin
        dtd_busy <= 1'b0;
      end
      if (restart_now) begin
        restarted <= 1'b1;
        collecting <= 1'b0;
        deciding <= 1'b0;
      end
    end
  end

  always_ff @(posedge detector_clk) begin
    if (dtd_take) begin
      cycle <= 5'd0;
      x_real <= {dtd_x[22], dtd_x[22:0]};
      x_imag <= {dtd_x[45], dtd_x[45:23]};
      y_real <= {{4{dtd_y[15]}}, dtd_y[15:0], 4'd0};
      y_imag <= {{4{dtd_y[31]}}, dtd_y[31:16], 4'd0};
      output_valid <= collecting_now | (next_position == 6'd63);
      first_bin <= next_position == 6'd63;
      bin <= next_bin;
      in_band <= next_bin >= cfg_bin_lo && next_bin <= cfg_bin_hi;
      average_shift <= cfg_ash;
      // the decision is formed in the sample after the block's last bin
      // and takes K from the band in force at that bin
      if (next_position != 6'd63) begin
        band_low <= cfg_bin_lo;
        band_high <= cfg_bin_hi;
      end
    end else if (dtd_busy) begin
      cycle <= cycle + 5'd1;
    end
  end

  // controls for the coming cycle, registered to keep the cycle decode off
  // the datapath
  logic [4:0] upcoming;
  logic [3:0] upcoming_step;
  logic [2:0] upcoming_stage;
  logic upcoming_butterfly;
  logic [4:0] upcoming_exponent;
  logic word_load;
  logic work_write;
  logic chaining;
  logic chain_input_first;
  logic chain_input_y;
  logic butterfly;
  logic [15:0] twiddle_cosine;
  logic [15:0] twiddle_sine;
  logic auto_slot;
  logic cross_slot;
  logic denominator_slot;
  logic numerator_slot;
  logic spectra_read;
  logic spectra_write;
  logic power_phase;
  logic capture_power;
  logic capture_cross;
  logic difference_step;
  logic difference_auto;
  logic shift_step;
  logic average_power;
  logic average_cross;
  logic denominator_load;
  logic numerator_load;
  logic divide_coherence;
  logic decision_load;
  logic divide_decision;
  logic sum_finishing;
  logic sum_add;
  logic decision_compare;
  logic decision_publish;
  logic sum_pending;

  assign upcoming = dtd_take ? 5'd0 : cycle + 5'd1;
  assign upcoming_step = 4'(upcoming - 5'd1);
  assign upcoming_stage = upcoming_step[3:1];
  assign upcoming_butterfly = position[3'd5 - upcoming_stage];
  assign upcoming_exponent = 5'(position << upcoming_stage);

  always_ff @(posedge detector_clk) begin
    word_load <= (dtd_take | dtd_busy) & upcoming <= 5'd11;
    work_write <= dtd_busy & upcoming >= 5'd4 & upcoming <= 5'd15;
    chaining <= dtd_busy & upcoming >= 5'd1 & upcoming <= 5'd12;
    chain_input_first <= upcoming_stage == 3'd0;
    chain_input_y <= upcoming_step[0];
    butterfly <= upcoming_butterfly;
    twiddle_cosine <= upcoming_butterfly ? cosine(upcoming_exponent) : 16'd16384;
    twiddle_sine <= upcoming_butterfly ? sine(upcoming_exponent) : 16'd0;
    auto_slot <= dtd_busy & output_valid & upcoming == 5'd13;
    cross_slot <= dtd_busy & output_valid & upcoming == 5'd14;
    spectra_read <= dtd_busy & output_valid & (upcoming == 5'd14 | upcoming == 5'd15);
    power_phase <= upcoming == 5'd14 | upcoming == 5'd19;
    capture_power <= dtd_busy & output_valid & upcoming == 5'd15;
    capture_cross <= dtd_busy & output_valid & upcoming == 5'd16;
    difference_step <= dtd_busy & output_valid & (upcoming == 5'd16 | upcoming == 5'd17);
    difference_auto <= upcoming == 5'd16;
    shift_step <= dtd_busy & output_valid & (upcoming == 5'd17 | upcoming == 5'd18);
    average_power <= dtd_busy & output_valid & upcoming == 5'd18;
    average_cross <= dtd_busy & output_valid & upcoming == 5'd19;
    spectra_write <= dtd_busy & output_valid & (upcoming == 5'd19 | upcoming == 5'd20);
    denominator_slot <= dtd_busy & output_valid & in_band & upcoming == 5'd19;
    numerator_slot <= dtd_busy & output_valid & in_band & upcoming == 5'd20;
    denominator_load <= dtd_busy & output_valid & in_band & upcoming == 5'd22;
    numerator_load <= dtd_busy & output_valid & in_band & upcoming == 5'd23;
    divide_coherence <= dtd_busy & output_valid & in_band & upcoming >= 5'd24;
    decision_load <= dtd_busy & deciding & upcoming == 5'd1;
    divide_decision <= dtd_busy & deciding & upcoming >= 5'd2 & upcoming <= 5'd13;
    decision_compare <= dtd_busy & deciding & upcoming == 5'd14;
    decision_publish <= dtd_busy & deciding & upcoming == 5'd15;
    sum_add <= dtd_take & (sum_pending | sum_finishing);
  end

  // working buffer
  logic work_read_enable;
  logic [6:0] work_read_address;
  logic [63:0] work_read_data;
  logic work_write_enable;
  logic [6:0] work_write_address;
  logic [63:0] work_write_data;
  logic [3:0] read_step;
  logic [3:0] write_step;
  logic [23:0] real_word;
  logic [23:0] imag_word;

  assign read_step = 4'(cycle + 5'd1);
  assign write_step = 4'(cycle - 5'd4);
  assign work_read_enable = dtd_take | (dtd_busy & cycle <= 5'd10);
  assign work_read_address = dtd_take ? delay_address(4'd0, next_position) : delay_address(read_step, position);

  pimc_sram_rf128x64 u_work (
    .read_clk(detector_clk),
    .read_enable(work_read_enable),
    .read_address(work_read_address),
    .read_data(work_read_data),
    .write_clk(detector_clk),
    .write_enable(work_write_enable),
    .write_address(work_write_address),
    .write_data(work_write_data)
  );

  always_ff @(posedge detector_clk) begin
    if (word_load) begin
      real_word <= work_read_data[23:0];
      imag_word <= work_read_data[55:32];
    end
  end

  // transform chain
  logic [23:0] input_real;
  logic [23:0] input_imag;
  logic [24:0] sum_real;
  logic [24:0] sum_imag;
  logic [24:0] difference_real;
  logic [24:0] difference_imag;
  logic [23:0] store_real;
  logic [23:0] store_imag;
  logic [23:0] recent_real;
  logic [23:0] recent_imag;
  logic [23:0] previous_real;
  logic [23:0] previous_imag;

  always_comb begin
    if (!chain_input_first) begin
      input_real = previous_real;
      input_imag = previous_imag;
    end else if (chain_input_y) begin
      input_real = y_real;
      input_imag = y_imag;
    end else begin
      input_real = x_real;
      input_imag = x_imag;
    end
  end

  assign sum_real = {real_word[23], real_word} + {input_real[23], input_real};
  assign sum_imag = {imag_word[23], imag_word} + {input_imag[23], input_imag};
  assign difference_real = {real_word[23], real_word} - {input_real[23], input_real};
  assign difference_imag = {imag_word[23], imag_word} - {input_imag[23], input_imag};
  assign store_real = butterfly ? difference_real[24:1] : input_real;
  assign store_imag = butterfly ? difference_imag[24:1] : input_imag;

  always_ff @(posedge detector_clk) begin
    if (chaining) begin
      recent_real <= butterfly ? sum_real[24:1] : real_word;
      recent_imag <= butterfly ? sum_imag[24:1] : imag_word;
      previous_real <= recent_real;
      previous_imag <= recent_imag;
    end
  end

  // multiplier, real and imaginary halves
  logic operand_valid;
  logic operand_negate;
  logic operand_round;
  logic [23:0] a1;
  logic [23:0] a2;
  logic [23:0] a3;
  logic [23:0] a4;
  logic [23:0] b1;
  logic [23:0] b2;
  logic [21:0] b3;
  logic [21:0] b4;
  logic [48:0] real_product;
  logic [45:0] imag_product;
  logic [16:0] numerator_real;
  logic [16:0] numerator_imag;
  logic [16:0] power_x_scaled;
  logic [16:0] power_y_scaled;
  logic numerator_large;
  logic operand_large;

  always_ff @(posedge detector_clk) begin
    operand_valid <= chaining | auto_slot | cross_slot | denominator_slot | numerator_slot;
    if (chaining) begin
      a1 <= store_real;
      b1 <= {{8{twiddle_cosine[15]}}, twiddle_cosine};
      a2 <= store_imag;
      b2 <= {{8{twiddle_sine[15]}}, twiddle_sine};
      a3 <= store_imag;
      b3 <= {{6{twiddle_cosine[15]}}, twiddle_cosine};
      a4 <= store_real;
      b4 <= {{6{twiddle_sine[15]}}, twiddle_sine};
      operand_negate <= 1'b1;
      operand_round <= 1'b1;
    end
    if (auto_slot) begin
      a1 <= previous_real;
      b1 <= previous_real;
      a2 <= previous_imag;
      b2 <= previous_imag;
      a3 <= recent_real;
      b3 <= recent_real[21:0];
      a4 <= recent_imag;
      b4 <= recent_imag[21:0];
      operand_negate <= 1'b0;
      operand_round <= 1'b0;
    end
    if (cross_slot) begin
      a1 <= previous_real;
      b1 <= recent_real;
      a2 <= previous_imag;
      b2 <= recent_imag;
      a3 <= previous_imag;
      b3 <= recent_real[21:0];
      a4 <= previous_real;
      b4 <= recent_imag[21:0];
      operand_negate <= 1'b1;
      operand_round <= 1'b0;
    end
    if (denominator_slot) begin
      a3 <= {7'd0, power_x_scaled};
      b3 <= {5'd0, power_y_scaled};
      a4 <= 24'd0;
      b4 <= 22'd0;
      operand_negate <= 1'b0;
      operand_round <= 1'b0;
    end
    if (numerator_slot) begin
      a1 <= {{7{numerator_real[16]}}, numerator_real};
      b1 <= {{7{numerator_real[16]}}, numerator_real};
      a2 <= {{7{numerator_imag[16]}}, numerator_imag};
      b2 <= {{7{numerator_imag[16]}}, numerator_imag};
      operand_large <= numerator_large;
    end
  end

  pimc_dtd_dot_product #(
    .B_WIDTH(24),
    .RESULT_WIDTH(49)
  ) u_real_product (
    .clk(detector_clk),
    .load(operand_valid),
    .a1(a1),
    .b1(b1),
    .a2(a2),
    .b2(b2),
    .negate(1'b0),
    .round(operand_round),
    .result(real_product)
  );

  pimc_dtd_dot_product #(
    .B_WIDTH(22),
    .RESULT_WIDTH(46)
  ) u_imag_product (
    .clk(detector_clk),
    .load(operand_valid),
    .a1(a3),
    .b1(b3),
    .a2(a4),
    .b2(b4),
    .negate(operand_negate),
    .round(operand_round),
    .result(imag_product)
  );

  // twiddled words back to the working buffer
  assign work_write_enable = work_write;
  assign work_write_address = delay_address(write_step, position);
  assign work_write_data = {{8{imag_product[37]}}, imag_product[37:14], {8{real_product[37]}}, real_product[37:14]};

  // spectra
  logic spectra_read_enable;
  logic [6:0] spectra_read_address;
  logic [63:0] spectra_read_data;
  logic spectra_write_enable;
  logic [6:0] spectra_write_address;
  logic [63:0] spectra_write_data;
  logic [31:0] cross_real;
  logic [31:0] cross_imag;
  logic [31:0] power_x;
  logic [31:0] power_y;

  assign spectra_read_enable = spectra_read;
  assign spectra_read_address = {power_phase, bin};
  assign spectra_write_enable = clearing | spectra_write;
  assign spectra_write_address = clearing ? clear_address : {power_phase, bin};
  assign spectra_write_data = clearing ? 64'd0 : (power_phase ? {power_y, power_x} : {cross_imag, cross_real});

  pimc_sram_rf128x64 u_spectra (
    .read_clk(detector_clk),
    .read_enable(spectra_read_enable),
    .read_address(spectra_read_address),
    .read_data(spectra_read_data),
    .write_clk(detector_clk),
    .write_enable(spectra_write_enable),
    .write_address(spectra_write_address),
    .write_data(spectra_write_data)
  );

  // S + ((c - S) >>> ASH) in three steps, auto spectra first, then the cross spectrum
  logic [33:0] difference_base_real;
  logic [33:0] difference_base_imag;
  logic [33:0] average_base_real;
  logic [33:0] average_base_imag;
  logic [33:0] update_real;
  logic [33:0] update_imag;
  logic auto_clamped;
  logic [33:0] difference_input_real;
  logic [33:0] spectra_difference;
  logic [33:0] step_real;
  logic [33:0] step_imag;
  logic [33:0] average_real;
  logic [33:0] average_imag;

  assign difference_base_real = difference_auto ? {2'b00, power_x} : {{2{cross_real[31]}}, cross_real};
  assign difference_base_imag = difference_auto ? {2'b00, power_y} : {{2{cross_imag[31]}}, cross_imag};
  assign average_base_real = average_power ? {2'b00, power_x} : {{2{cross_real[31]}}, cross_real};
  assign average_base_imag = average_power ? {2'b00, power_y} : {{2{cross_imag[31]}}, cross_imag};
  assign average_real = average_base_real + step_real;
  assign average_imag = average_base_imag + step_imag;

  // |X||Y| < 2^43 and |Y|^2 < 2^40 for any input, so of the four terms only
  // cxx can reach the clamp at 2^32 - 1. The clamped difference is taken
  // after the subtraction, where 2^32 - 1 - Sxx is the complement of Sxx
  assign auto_clamped = difference_auto & (real_product[48:44] != 5'd0);
  assign difference_input_real = difference_auto ? {2'b00, real_product[43:12]} : real_product[45:12];
  assign spectra_difference = difference_input_real - difference_base_real;

  always_ff @(posedge detector_clk) begin
    if (capture_power) begin
      power_x <= spectra_read_data[31:0];
      power_y <= spectra_read_data[63:32];
    end
    if (capture_cross) begin
      cross_real <= spectra_read_data[31:0];
      cross_imag <= spectra_read_data[63:32];
    end
    if (difference_step) begin
      update_real <= auto_clamped ? {2'b00, ~power_x} : spectra_difference;
      update_imag <= imag_product[45:12] - difference_base_imag;
    end
    if (shift_step) begin
      step_real <= signed'(update_real) >>> average_shift;
      step_imag <= signed'(update_imag) >>> average_shift;
    end
    if (average_power) begin
      power_x <= average_real[31:0];
      power_y <= average_imag[31:0];
    end
    if (average_cross) begin
      cross_real <= average_real[31:0];
      cross_imag <= average_imag[31:0];
    end
  end

  // coherence terms, scaled so that both factors of the denominator fit 16 bits
  logic [5:0] length_x;
  logic [5:0] length_y;
  logic [4:0] shift_x;
  logic [4:0] shift_y;
  logic [4:0] shift_y_even;
  logic [4:0] half_shift;
  logic [31:0] shifted_real;
  logic [31:0] shifted_imag;

  assign length_x = bit_length(power_x);
  assign length_y = bit_length(power_y);
  assign shift_x = length_x > 6'd16 ? 5'(length_x - 6'd16) : 5'd0;
  assign shift_y = length_y > 6'd16 ? 5'(length_y - 6'd16) : 5'd0;
  assign shift_y_even = shift_y + 5'(shift_x[0] ^ shift_y[0]);
  assign power_x_scaled = 17'(power_x >> shift_x);
  assign power_y_scaled = 17'(power_y >> shift_y_even);

  always_ff @(posedge detector_clk) begin
    if (denominator_slot) begin
      half_shift <= 5'((6'(shift_x) + 6'(shift_y_even)) >> 1);
    end
  end

  assign shifted_real = signed'(cross_real) >>> half_shift;
  assign shifted_imag = signed'(cross_imag) >>> half_shift;
  assign numerator_real = shifted_real[16:0];
  assign numerator_imag = shifted_imag[16:0];
  assign numerator_large = ~fits_square(shifted_real) | ~fits_square(shifted_imag);

  // coherence of the bin
  logic coherence_zero;
  logic coherence_saturated;
  logic [16:0] coherence;
  logic [31:0] divisor;
  logic [23:0] quotient;

  always_ff @(posedge detector_clk) begin
    if (denominator_load) begin
      coherence_zero <= imag_product[31:0] == 32'd0;
    end
    if (numerator_load) begin
      coherence_saturated <= operand_large | (real_product[33:0] >= {2'b00, divisor});
    end
  end

  // band sums
  logic [22:0] coherence_sum;
  logic [31:0] power_sum;
  logic [32:0] power_total;
  logic [6:0] band_count;
  logic band_empty;
  logic sum_restart;
  logic sum_in_band;

  assign power_total = {1'b0, power_sum} + {1'b0, power_y};
  assign sum_finishing = dtd_busy & cycle == 5'd31 & output_valid & (first_bin | in_band);
  assign band_empty = band_high < band_low;
  assign band_count = 7'(band_high) - 7'(band_low) + 7'd1;

  pimc_dtd_divider u_divider (
    .clk(detector_clk),
    .load_divisor(decision_load | denominator_load),
    .load_dividend(decision_load | numerator_load),
    .step(divide_coherence | divide_decision),
    .divisor_in(decision_load ? {25'd0, band_count} : imag_product[31:0]),
    .remainder_in(decision_load ? 32'd0 : real_product[31:0]),
    .dividend_in(decision_load ? {1'b0, coherence_sum} : 24'd0),
    .divisor(divisor),
    .quotient(quotient)
  );

  assign coherence = coherence_zero ? 17'd0 : (coherence_saturated ? 17'd65536 : {1'b0, quotient[15:0]});

  // the coherence of a bin waits in the divider until the next take, which
  // adds it to the band sum before the divider is used again
  always_ff @(posedge detector_clk) begin
    if (!rst_n) begin
      sum_pending <= 1'b0;
    end else if (dtd_busy && cycle == 5'd31) begin
      sum_pending <= sum_finishing;
      sum_restart <= first_bin;
      sum_in_band <= in_band;
    end else if (sum_add) begin
      sum_pending <= 1'b0;
    end
    if (sum_add) begin
      if (sum_restart) begin
        coherence_sum <= sum_in_band ? 23'(coherence) : 23'd0;
      end else if (sum_in_band) begin
        coherence_sum <= coherence_sum + 23'(coherence);
      end
    end
    if (average_cross) begin
      if (first_bin) begin
        power_sum <= in_band ? power_y : 32'd0;
      end else if (in_band) begin
        power_sum <= power_total[32] ? 32'hFFFF_FFFF : power_total[31:0];
      end
    end
  end

  // decision: the floor of the mean coherence against each threshold. Each
  // comparison is made in upper and lower halves, which are joined in the
  // publishing cycle
  logic [14:0] upper_above;
  logic [14:0] upper_equal;
  logic [14:0] lower_above;
  logic [14:0] above;
  logic freeze_upper_below;
  logic freeze_upper_equal;
  logic freeze_lower_below;
  logic power_upper_above;
  logic power_upper_equal;
  logic power_lower_above;
  logic below_freeze;
  logic [3:0] threshold_count;

  always_ff @(posedge detector_clk) begin
    if (decision_compare) begin
      for (int i = 0; i < 15; i++) begin
        upper_above[i] <= quotient[23:12] > 12'(cfg_coh_thr[17*i+12 +: 5]);
        upper_equal[i] <= quotient[23:12] == 12'(cfg_coh_thr[17*i+12 +: 5]);
        lower_above[i] <= quotient[11:0] >= cfg_coh_thr[17*i +: 12];
      end
      freeze_upper_below <= quotient[23:12] < 12'(cfg_freeze_coh[16:12]);
      freeze_upper_equal <= quotient[23:12] == 12'(cfg_freeze_coh[16:12]);
      freeze_lower_below <= quotient[11:0] < cfg_freeze_coh[11:0];
      power_upper_above <= power_sum[31:16] > cfg_freeze_pow[31:16];
      power_upper_equal <= power_sum[31:16] == cfg_freeze_pow[31:16];
      power_lower_above <= power_sum[15:0] > cfg_freeze_pow[15:0];
    end
  end

  assign above = upper_above | (upper_equal & lower_above);
  assign below_freeze = (freeze_upper_below | (freeze_upper_equal & freeze_lower_below))
                        & (power_upper_above | (power_upper_equal & power_lower_above));

  always_comb begin
    threshold_count = 4'd0;
    for (int i = 0; i < 15; i++) begin
      threshold_count = threshold_count + 4'(above[i]);
    end
  end

  always_ff @(posedge detector_clk) begin
    if (!rst_n) begin
      dtd_index <= 4'd0;
      dtd_freeze <= 1'b0;
      dtd_decided <= 1'b0;
    end else if (restart_now) begin
      dtd_decided <= 1'b0;
    end else if (decision_publish) begin
      dtd_index <= band_empty ? 4'd0 : threshold_count;
      dtd_freeze <= ~band_empty & below_freeze;
      dtd_decided <= 1'b1;
    end
  end

endmodule
