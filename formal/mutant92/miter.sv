module mutant92_miter (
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
  input  logic [63:0]       work_read_data,
  input  logic [63:0]       spectra_read_data
);

  logic [3:0] original_index;
  logic original_freeze;
  logic original_decided;
  logic original_busy;
  logic [3:0] mutant_index;
  logic mutant_freeze;
  logic mutant_decided;
  logic mutant_busy;

  pimc_dtd original (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clearing(clearing),
    .clear_address(clear_address),
    .force_on(force_on),
    .bypass_active(bypass_active),
    .restart(restart),
    .dtd_take(dtd_take),
    .dtd_x(dtd_x),
    .dtd_y(dtd_y),
    .cfg_ash(cfg_ash),
    .cfg_bin_lo(cfg_bin_lo),
    .cfg_bin_hi(cfg_bin_hi),
    .cfg_coh_thr(cfg_coh_thr),
    .cfg_freeze_coh(cfg_freeze_coh),
    .cfg_freeze_pow(cfg_freeze_pow),
    .dtd_index(original_index),
    .dtd_freeze(original_freeze),
    .dtd_decided(original_decided),
    .dtd_busy(original_busy)
  );

  pimc_dtd_mutant92 mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clearing(clearing),
    .clear_address(clear_address),
    .force_on(force_on),
    .bypass_active(bypass_active),
    .restart(restart),
    .dtd_take(dtd_take),
    .dtd_x(dtd_x),
    .dtd_y(dtd_y),
    .cfg_ash(cfg_ash),
    .cfg_bin_lo(cfg_bin_lo),
    .cfg_bin_hi(cfg_bin_hi),
    .cfg_coh_thr(cfg_coh_thr),
    .cfg_freeze_coh(cfg_freeze_coh),
    .cfg_freeze_pow(cfg_freeze_pow),
    .dtd_index(mutant_index),
    .dtd_freeze(mutant_freeze),
    .dtd_decided(mutant_decided),
    .dtd_busy(mutant_busy)
  );

  // memories cut out, one read data for both copies
  assign original.u_work.u_ram.rdata_out = work_read_data;
  assign mutant.u_work.u_ram.rdata_out = work_read_data;
  assign original.u_spectra.u_ram.rdata_out = spectra_read_data;
  assign mutant.u_spectra.u_ram.rdata_out = spectra_read_data;

  // both copies start with every register at zero, as the sign-off's own
  // mutant proofs do, and every input is free from the first cycle on
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
`include "zero_start.svh"
    end
  end

`ifndef REACH
  // outputs in every cycle
  always_comb begin
    assert (original_index == mutant_index);
    assert (original_freeze == mutant_freeze);
    assert (original_decided == mutant_decided);
    assert (original_busy == mutant_busy);
  end

  // The cut memories stand for real ones only while both copies drive them
  // alike, so their pins are compared too. Equal gate enables give equal
  // memory clocks.
  always_comb begin
    assert (original.gate_enable == mutant.gate_enable);
    assert (original.u_work.u_ram.ren_in == mutant.u_work.u_ram.ren_in);
    assert (original.u_work.u_ram.wen_in == mutant.u_work.u_ram.wen_in);
    assert (original.u_spectra.u_ram.ren_in == mutant.u_spectra.u_ram.ren_in);
    assert (original.u_spectra.u_ram.wen_in == mutant.u_spectra.u_ram.wen_in);
    if (original.u_work.u_ram.ren_in) begin
      assert (original.u_work.u_ram.raddr_in == mutant.u_work.u_ram.raddr_in);
    end
    if (original.u_work.u_ram.wen_in) begin
      assert (original.u_work.u_ram.waddr_in == mutant.u_work.u_ram.waddr_in);
      assert (original.u_work.u_ram.wdata_in == mutant.u_work.u_ram.wdata_in);
      assert (original.u_work.u_ram.wmask_in == mutant.u_work.u_ram.wmask_in);
    end
    if (original.u_spectra.u_ram.ren_in) begin
      assert (original.u_spectra.u_ram.raddr_in == mutant.u_spectra.u_ram.raddr_in);
    end
    if (original.u_spectra.u_ram.wen_in) begin
      assert (original.u_spectra.u_ram.waddr_in == mutant.u_spectra.u_ram.waddr_in);
      assert (original.u_spectra.u_ram.wdata_in == mutant.u_spectra.u_ram.wdata_in);
      assert (original.u_spectra.u_ram.wmask_in == mutant.u_spectra.u_ram.wmask_in);
    end
  end

`ifndef PINS_ONLY
  // every register but operand_large
  always_comb begin
`include "same_state.svh"
    if (original.chaining) begin
      assert (original.butterfly == mutant.butterfly);
      assert (original.twiddle_cosine == mutant.twiddle_cosine);
      assert (original.twiddle_sine == mutant.twiddle_sine);
    end
  end

  // The original's divider schedule, which makes the above inductive. In
  // cycles 21 and 22 of an in-band bin (and in 23, where numerator_load
  // reads it) operand_large of both copies equals numerator_large, because
  // the cross spectrum and half_shift were last written in cycle 19.
  always_comb begin
    if (original.numerator_slot) begin
      assert (original.cycle == 5'd20 && original.output_valid && original.in_band);
    end
    if (original.numerator_load) begin
      assert (original.cycle == 5'd23 && original.output_valid && original.in_band);
    end
    if (original.capture_cross) begin
      assert (original.cycle == 5'd16);
    end
    if (original.average_cross) begin
      assert (original.cycle == 5'd19);
    end
    if (original.denominator_slot) begin
      assert (original.cycle == 5'd19);
    end
    if (original.dtd_busy && original.output_valid && original.in_band && original.cycle == 5'd20) begin
      assert (original.numerator_slot);
    end
    if (original.dtd_busy && original.output_valid && original.in_band && original.cycle == 5'd23) begin
      assert (original.numerator_load);
    end
    if ((original.dtd_busy && original.output_valid && original.in_band
         && (original.cycle == 5'd21 || original.cycle == 5'd22)) || original.numerator_load) begin
      assert (original.operand_large == original.numerator_large);
      assert (mutant.operand_large == original.numerator_large);
    end
  end
`endif
`else
  // A trace to this assertion shows that the start and the cut memories admit
  // the case the proof is about: the copies' operand_large differ in an
  // in-band bin, and its numerator load follows. The inputs are fixed to one
  // sequence that leads there (63 takes, then none), which narrows only the
  // search.
  logic [6:0] steps = 7'd0;
  logic differed = 1'b0;

  always_ff @(posedge clk) begin
    if (steps != 7'd127) begin
      steps <= steps + 7'd1;
    end
    if (original.operand_large != mutant.operand_large) begin
      differed <= 1'b1;
    end
  end

  always_comb begin
    assume (rst_n && scan_en && !bypass_active && !force_on && !restart && !clearing);
    assume (dtd_take == (steps < 7'd63));
    assume (dtd_x == '0 && dtd_y == '0 && work_read_data == '0);
    assume (spectra_read_data == 64'h4000_0000_4000_0000);
    assume (cfg_ash == '0 && cfg_bin_lo == '0 && cfg_bin_hi == 6'd63 && cfg_coh_thr == '0);
    assume (cfg_freeze_coh == '0 && cfg_freeze_pow == '0 && clear_address == '0);
    assert (!(differed && original.numerator_load && original.dtd_busy));
  end
`endif

endmodule
