module pimc_cancel_tb;

  localparam int N_LANES = 3;
  localparam int BUS_WIDTH = 64;

  // largest part of a lane sum. Lane 0 takes |b_0| < 2,442,300 from the
  // basis generator, so 32 |w| |b_0| < 4.64e14 (about 2^48.72). Lanes 1 and 2
  // have basis parts that saturate at 23 bits, so 32 products of two
  // -2^22 operands reach 2^50.
  localparam longint LANE_LIMIT [N_LANES] = '{64'sd464_000_000_000_000, 64'sd1 <<< 50, 64'sd1 <<< 50};

  localparam int RANDOM_VECTORS = 60000;
  localparam int MAX_REPORTS = 2;

  // vector kinds
  localparam int EXTREME = 0;
  localparam int WRAP = 1;
  localparam int ROUNDING = 2;
  localparam int SATURATION = 3;
  localparam int FULL_RANGE = 4;
  localparam int SMALL_SUM = 5;
  localparam int HIGH_HALVES = 6;
  localparam int DIRECTED_ROWS = 7;
  localparam int ZERO_SWEEP = 8;
  localparam int KINDS = 9;
  localparam string KIND_NAME [KINDS] = '{"extreme lanes", "wrap boundary", "rounding boundary",
                                          "saturation boundary", "full range", "small sum",
                                          "rows with high low halves", "directed rows", "zero sweep"};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic [31:0] ul_tdata = '0;
  logic ul_tvalid = 1'b0;
  logic ul_tready;
  logic [31:0] out_tdata;
  logic out_tvalid;
  logic sum_valid = 1'b0;
  logic zero_sweep = 1'b0;
  logic [N_LANES*BUS_WIDTH-1:0] real_sum = '0;
  logic [N_LANES*BUS_WIDTH-1:0] real_carry = '0;
  logic [N_LANES*BUS_WIDTH-1:0] imag_sum = '0;
  logic [N_LANES*BUS_WIDTH-1:0] imag_carry = '0;
  logic ul_accept;
  logic accept_estimated;
  logic [31:0] accepted_sample;
  logic residual_valid;
  logic [31:0] residual;

  // The row buses are wider than any row width, and the unit takes their
  // low N_LANES*W bits, so one bench serves every width of the unit.
  /* verilator lint_off WIDTHTRUNC */
  pimc_cancel #(.N_LANES(N_LANES)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_ul_tdata(ul_tdata),
    .s_axis_ul_tvalid(ul_tvalid),
    .s_axis_ul_tready(ul_tready),
    .m_axis_ul_tdata(out_tdata),
    .m_axis_ul_tvalid(out_tvalid),
    .m_axis_ul_tready(1'b1),
    .cfg_bypass(1'b0),
    .bypass_active(1'b0),
    .bypass_next(1'b0),
    .sum_valid(sum_valid),
    .real_sum(real_sum),
    .real_carry(real_carry),
    .imag_sum(imag_sum),
    .imag_carry(imag_carry),
    .zero_sweep(zero_sweep),
    .ul_accept(ul_accept),
    .accept_estimated(accept_estimated),
    .accepted_sample(accepted_sample),
    .residual_valid(residual_valid),
    .residual(residual)
  );
  /* verilator lint_on WIDTHTRUNC */

  int width;
  longint unsigned row_mask;

  // pushes into the estimate queue and cleaned samples, in order
  logic [35:0] pushed [$];
  logic [31:0] cleaned [$];

  always @(posedge clk) begin
    if (rst_n && dut.push) begin
      pushed.push_back(dut.push_value);
    end
    if (rst_n && out_tvalid) begin
      cleaned.push_back(out_tdata);
    end
  end

  // arithmetic of the specification

  function automatic longint estimate_part(longint total);
    longint rounded;
    rounded = (total + (64'sd1 <<< 23)) >>> 24;
    if (rounded > 131071) begin
      return 131071;
    end
    if (rounded < -131072) begin
      return -131072;
    end
    return rounded;
  endfunction

  function automatic longint clean_part(longint uplink, longint estimate);
    longint difference;
    difference = uplink - estimate;
    if (difference > 32767) begin
      return 32767;
    end
    if (difference < -32768) begin
      return -32768;
    end
    return difference;
  endfunction

  function automatic longint row_value(longint unsigned row);
    longint unsigned masked;
    masked = row & row_mask;
    if (masked[width-1]) begin
      return longint'(masked | ~row_mask);
    end
    return longint'(masked);
  endfunction

  // random numbers

  function automatic longint unsigned random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic longint uniform(longint low, longint high);
    longint unsigned span;
    span = longint'(high - low) + 1;
    return low + longint'(random64() % span);
  endfunction

  function automatic longint clip(longint value, int lane);
    if (value > LANE_LIMIT[lane]) begin
      return LANE_LIMIT[lane];
    end
    if (value < -LANE_LIMIT[lane]) begin
      return -LANE_LIMIT[lane];
    end
    return value;
  endfunction

  // three lane sums inside their limits that add to total, or a
  // different total when no such split was drawn
  function automatic void split_total(longint total, output longint lanes [N_LANES]);
    longint low;
    longint high;
    for (int attempt = 0; attempt < 64; attempt++) begin
      lanes[0] = uniform(-LANE_LIMIT[0], LANE_LIMIT[0]);
      low = total - lanes[0] - LANE_LIMIT[2];
      high = total - lanes[0] + LANE_LIMIT[2];
      if (low < -LANE_LIMIT[1]) low = -LANE_LIMIT[1];
      if (high > LANE_LIMIT[1]) high = LANE_LIMIT[1];
      if (low <= high) begin
        lanes[1] = uniform(low, high);
        lanes[2] = total - lanes[0] - lanes[1];
        return;
      end
    end
    lanes[0] = clip(total, 0);
    lanes[1] = clip(total - lanes[0], 1);
    lanes[2] = clip(total - lanes[0] - lanes[1], 2);
  endfunction

  // lane sums of one part for a vector of the given kind
  function automatic void draw_lanes(int kind, int index, output longint lanes [N_LANES]);
    longint extremes [5];
    longint target;
    int pick;
    case (kind)
      EXTREME: begin
        for (int l = 0; l < N_LANES; l++) begin
          extremes = '{-LANE_LIMIT[l], -LANE_LIMIT[l] + 1, 0, LANE_LIMIT[l] - 1, LANE_LIMIT[l]};
          pick = index;
          for (int k = 0; k < l; k++) pick = pick / 5;
          lanes[l] = extremes[pick % 5];
        end
      end
      WRAP: begin
        case ($urandom_range(0, 3))
          0: target = (64'sd1 <<< 51) - (64'sd1 <<< 23);
          1: target = 64'sd1 <<< 51;
          2: target = -(64'sd1 <<< 51) - (64'sd1 <<< 23);
          default: target = -(64'sd1 <<< 51);
        endcase
        split_total(target + uniform(-4, 4), lanes);
      end
      ROUNDING: begin
        target = uniform(-131073, 131072);
        if ($urandom_range(0, 3) == 0) target = uniform(-3, 3);
        split_total(target * (64'sd1 <<< 24) - (64'sd1 <<< 23) + uniform(-2, 1), lanes);
      end
      SATURATION: begin
        target = $urandom_range(0, 1) == 1 ? 64'sd131072 : -64'sd131072;
        target = target + uniform(-1, 1);
        split_total(target * (64'sd1 <<< 24) - (64'sd1 <<< 23) + uniform(-2, 1), lanes);
      end
      FULL_RANGE: begin
        for (int l = 0; l < N_LANES; l++) lanes[l] = uniform(-LANE_LIMIT[l], LANE_LIMIT[l]);
      end
      SMALL_SUM: begin
        split_total(uniform(-(64'sd1 <<< 41), 64'sd1 <<< 41), lanes);
      end
      default: begin
        // lane sums just below a multiple of 2^48, where the rows' low
        // halves can both stand near 2^48
        for (int l = 0; l < N_LANES; l++) begin
          lanes[l] = uniform(-4, 3) * (64'sd1 <<< 48) - (64'sd1 <<< $urandom_range(0, 40));
          lanes[l] = clip(lanes[l], l);
        end
        if ($urandom_range(0, 1) == 1) begin
          lanes[0] = clip(uniform(-(64'sd1 <<< 32), 64'sd1 <<< 32) - lanes[1] - lanes[2], 0);
        end
      end
    endcase
  endfunction

  // a carry-save split of one lane sum into two rows
  function automatic void split_rows(longint value, bit high_halves, output longint unsigned sum,
                                     output longint unsigned carry);
    case (high_halves ? 4 : $urandom_range(0, 9))
      0: sum = longint'(value);
      1: sum = '0;
      2: sum = '1;
      3: sum = random64() & ~((64'd1 << 48) - 1);
      4: sum = (random64() & ~((64'd1 << 48) - 1)) | ((64'd1 << 48) - 1 - longint'($urandom_range(0, 1 << 20)));
      default: sum = random64();
    endcase
    sum = sum & row_mask;
    carry = (longint'(value) - sum) & row_mask;
  endfunction

  // one vector through the unit

  int vectors = 0;
  int misses = 0;
  int output_misses = 0;
  int kind_count [KINDS];
  int kind_misses [KINDS];
  bit failed = 1'b0;

  // the sums nearest zero that differ, and the largest that match
  longint matched_high = 0;
  longint matched_low = 0;
  longint missed_high = 64'sh7FFF_FFFF_FFFF_FFFF;
  longint missed_low = -64'sh7FFF_FFFF_FFFF_FFFF;

  function automatic void note_part(longint total, bit match);
    if (match && total > matched_high) matched_high = total;
    if (match && total < matched_low) matched_low = total;
    if (!match && total >= 0 && total < missed_high) missed_high = total;
    if (!match && total < 0 && total > missed_low) missed_low = total;
  endfunction

  task automatic fail(string text);
    failed = 1'b1;
    $display("FAIL check_cancel: %s", text);
  endtask

  function automatic string lanes_text(longint lanes [N_LANES], longint unsigned sums [N_LANES],
                                       longint unsigned carries [N_LANES]);
    string text;
    text = "";
    for (int l = 0; l < N_LANES; l++) begin
      text = {text, $sformatf(" lane %0d %0d (rows %h %h)", l, lanes[l], sums[l], carries[l])};
    end
    return text;
  endfunction

  task automatic apply(int kind, longint real_lanes [N_LANES], longint imag_lanes [N_LANES],
                       longint unsigned real_sums [N_LANES], longint unsigned real_carries [N_LANES],
                       longint unsigned imag_sums [N_LANES], longint unsigned imag_carries [N_LANES]);
    longint real_total;
    longint imag_total;
    longint expected_real;
    longint expected_imag;
    logic [35:0] value;
    logic [31:0] uplink;
    logic [31:0] expected_out;
    logic [31:0] seen_out;
    int waited;

    real_total = 0;
    imag_total = 0;
    for (int l = 0; l < N_LANES; l++) begin
      if (row_value(real_sums[l] + real_carries[l]) != real_lanes[l]
          || row_value(imag_sums[l] + imag_carries[l]) != imag_lanes[l]) begin
        fail($sformatf("vector %0d: the rows of lane %0d do not hold its sum", vectors, l));
      end
      real_total += real_lanes[l];
      imag_total += imag_lanes[l];
    end
    expected_real = kind == ZERO_SWEEP ? 0 : estimate_part(real_total);
    expected_imag = kind == ZERO_SWEEP ? 0 : estimate_part(imag_total);

    @(negedge clk);
    real_sum = '0;
    real_carry = '0;
    imag_sum = '0;
    imag_carry = '0;
    for (int l = 0; l < N_LANES; l++) begin
      real_sum[width*l +: BUS_WIDTH] = real_sums[l];
      real_carry[width*l +: BUS_WIDTH] = real_carries[l];
      imag_sum[width*l +: BUS_WIDTH] = imag_sums[l];
      imag_carry[width*l +: BUS_WIDTH] = imag_carries[l];
    end
    if (kind == ZERO_SWEEP) begin
      zero_sweep = 1'b1;
    end else begin
      sum_valid = 1'b1;
    end
    @(negedge clk);
    sum_valid = 1'b0;
    zero_sweep = 1'b0;

    // the rows hold until the estimate is queued, as a lane holds them
    waited = 0;
    while (pushed.size() == 0 && waited < 32) begin
      @(negedge clk);
      waited++;
    end
    vectors++;
    kind_count[kind]++;
    if (pushed.size() != 1) begin
      fail($sformatf("vector %0d (%s): %0d estimates pushed within 32 cycles, 1 expected", vectors - 1,
                     KIND_NAME[kind], pushed.size()));
      pushed.delete();
      return;
    end
    value = pushed.pop_front();
    if (kind != ZERO_SWEEP) begin
      note_part(real_total, longint'($signed(value[17:0])) == expected_real);
      note_part(imag_total, longint'($signed(value[35:18])) == expected_imag);
    end
    if (longint'($signed(value[17:0])) != expected_real || longint'($signed(value[35:18])) != expected_imag) begin
      misses++;
      kind_misses[kind]++;
      if (misses <= MAX_REPORTS) begin
        $display("check_cancel: vector %0d (%s) pushed %0d %0d, expected %0d %0d", vectors - 1,
                 KIND_NAME[kind], $signed(value[17:0]), $signed(value[35:18]), expected_real, expected_imag);
        $display("check_cancel:   real sum %0d (%0.4f x 2^51):%s", real_total,
                 real'(real_total) / 2.0 ** 51, lanes_text(real_lanes, real_sums, real_carries));
        $display("check_cancel:   imag sum %0d (%0.4f x 2^51):%s", imag_total,
                 real'(imag_total) / 2.0 ** 51, lanes_text(imag_lanes, imag_sums, imag_carries));
      end
    end

    // the cleaned sample of an uplink sample against the estimate
    uplink = $urandom();
    if ($urandom_range(0, 7) == 0) begin
      uplink = {$urandom_range(0, 1) == 1 ? 16'h8000 : 16'h7FFF, $urandom_range(0, 1) == 1 ? 16'h8000 : 16'h7FFF};
    end
    expected_out[15:0] = 16'(clean_part(longint'($signed(uplink[15:0])), expected_real));
    expected_out[31:16] = 16'(clean_part(longint'($signed(uplink[31:16])), expected_imag));
    ul_tdata = uplink;
    ul_tvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!ul_tready && waited < 32);
    @(negedge clk);
    ul_tvalid = 1'b0;
    waited = 0;
    while (cleaned.size() == 0 && waited < 32) begin
      @(negedge clk);
      waited++;
    end
    if (cleaned.size() != 1) begin
      fail($sformatf("vector %0d (%s): %0d cleaned samples within 32 cycles of the uplink sample, 1 expected",
                     vectors - 1, KIND_NAME[kind], cleaned.size()));
      cleaned.delete();
      return;
    end
    seen_out = cleaned.pop_front();
    if (seen_out !== expected_out) begin
      output_misses++;
      if (output_misses <= MAX_REPORTS) begin
        $display("check_cancel: vector %0d (%s) cleaned uplink %08h to %08h, expected %08h", vectors - 1,
                 KIND_NAME[kind], uplink, seen_out, expected_out);
      end
    end
  endtask

  task automatic lane_vector(int kind, int index);
    longint real_lanes [N_LANES];
    longint imag_lanes [N_LANES];
    longint unsigned real_sums [N_LANES];
    longint unsigned real_carries [N_LANES];
    longint unsigned imag_sums [N_LANES];
    longint unsigned imag_carries [N_LANES];
    bit high_halves;
    draw_lanes(kind, index, real_lanes);
    draw_lanes(kind, (index * 7 + 3) % 125, imag_lanes);
    for (int l = 0; l < N_LANES; l++) begin
      high_halves = kind == HIGH_HALVES && l > 0;
      split_rows(real_lanes[l], high_halves, real_sums[l], real_carries[l]);
      split_rows(imag_lanes[l], high_halves, imag_sums[l], imag_carries[l]);
    end
    apply(kind, real_lanes, imag_lanes, real_sums, real_carries, imag_sums, imag_carries);
  endtask

  // Rows 0xE_FFFF_E000_0000 and 0x0_FFFF_E000_0000 (sign-extended to the row
  // width) hold -2^30 in lanes 1 and 2, and their top four bits read -2 in
  // each. With lane 0 at +2^31 the estimate is 0.
  task automatic directed_rows(longint offset, bit swap, bit imag_part);
    longint lanes [N_LANES];
    longint other [N_LANES];
    longint unsigned sums [N_LANES];
    longint unsigned carries [N_LANES];
    longint unsigned other_sums [N_LANES];
    longint unsigned other_carries [N_LANES];
    longint unsigned high;
    longint unsigned low;
    high = longint'(64'hFFFE_FFFF_E000_0000) & row_mask;
    low = 64'h0_FFFF_E000_0000;
    lanes[0] = (64'sd1 <<< 31) + offset;
    lanes[1] = -(64'sd1 <<< 30);
    lanes[2] = -(64'sd1 <<< 30);
    split_rows(lanes[0], 1'b0, sums[0], carries[0]);
    for (int l = 1; l < N_LANES; l++) begin
      sums[l] = swap ? low : high;
      carries[l] = swap ? high : low;
    end
    for (int l = 0; l < N_LANES; l++) begin
      other[l] = uniform(-LANE_LIMIT[l], LANE_LIMIT[l]);
      split_rows(other[l], 1'b0, other_sums[l], other_carries[l]);
    end
    if (imag_part) begin
      apply(DIRECTED_ROWS, other, lanes, other_sums, other_carries, sums, carries);
    end else begin
      apply(DIRECTED_ROWS, lanes, other, sums, carries, other_sums, other_carries);
    end
  endtask

  // extremes, zero sweeps, the boundary kinds in turn, then random points
  localparam int BOUNDARY_VECTORS = 16000;
  localparam int STEPS = 500 + 16 + BOUNDARY_VECTORS + RANDOM_VECTORS;

  function automatic int step_kind(int step);
    if (step < 500) return EXTREME;
    if (step < 516) return ZERO_SWEEP;
    if (step < 516 + BOUNDARY_VECTORS) begin
      case ((step - 516) % 4)
        0: return WRAP;
        1: return ROUNDING;
        2: return SATURATION;
        default: return HIGH_HALVES;
      endcase
    end
    return step % 2 == 1 ? FULL_RANGE : SMALL_SUM;
  endfunction

  function automatic int step_index(int step);
    return step < 500 ? step / 4 : step;
  endfunction

  initial begin : sequencer
    int seed;
    longint offsets [7];
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    width = $bits(dut.real_sum) / N_LANES;
    row_mask = width >= 64 ? '1 : (64'd1 << width) - 1;
    $display("check_cancel: %0d lanes, rows of %0d bits, seed %0d", N_LANES, width, seed);
    if ($bits(dut.real_sum) != N_LANES * width || width > BUS_WIDTH) begin
      fail($sformatf("real_sum has %0d bits, no whole row width for %0d lanes", $bits(dut.real_sum), N_LANES));
      $fatal(1);
    end
    for (int l = 0; l < N_LANES; l++) begin
      if (LANE_LIMIT[l] >= (64'sd1 <<< (width - 1))) begin
        fail($sformatf("a row of %0d bits cannot hold lane %0d's limit of %0d", width, l, LANE_LIMIT[l]));
      end
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    offsets = '{0, -(64'sd1 <<< 23) - 1, -(64'sd1 <<< 23), (64'sd1 <<< 23) - 1, 64'sd1 <<< 23, -1, 1};
    for (int i = 0; i < 4 * 7; i++) begin
      directed_rows(offsets[i / 4], i[0], i[1]);
    end
    for (int step = 0; step < STEPS; step++) begin
      lane_vector(step_kind(step), step_index(step));
    end

    for (int k = 0; k < KINDS; k++) begin
      $display("check_cancel: %-26s %6d vectors, %6d estimates differ", KIND_NAME[k], kind_count[k],
               kind_misses[k]);
    end
    if (misses != 0) begin
      $display("check_cancel: sums that match reach %0d (%0.6f x 2^51) and %0d (%0.6f x 2^51)", matched_high,
               real'(matched_high) / 2.0 ** 51, matched_low, real'(matched_low) / 2.0 ** 51);
      $display("check_cancel: sums nearest zero that differ are %0d (%0.6f x 2^51) and %0d (%0.6f x 2^51)",
               missed_high, real'(missed_high) / 2.0 ** 51, missed_low, real'(missed_low) / 2.0 ** 51);
      fail($sformatf("%0d of %0d estimates differ from sat_18(round_24(S))", misses, vectors));
    end
    if (output_misses != 0) begin
      fail($sformatf("%0d of %0d cleaned samples differ from sat_16(u - y)", output_misses, vectors));
    end
    if (failed) begin
      $fatal(1);
    end
    $display("PASS check_cancel: %0d estimates and cleaned samples match, rows of %0d bits", vectors, width);
    $finish;
  end

endmodule
