module pimc_regs #(parameter int N_LANES = 3) (
  input  logic              aclk,
  input  logic              aresetn,
  input  logic              scan_en,
  input  logic [11:0]       s_axil_awaddr,
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  output logic [1:0]        s_axil_bresp,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  input  logic [11:0]       s_axil_araddr,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,
  output logic              cfg_bypass,
  output logic              cfg_carrier_sel,
  output logic [7:0]        cfg_delay,
  output logic [31:0]       cfg_nco_inc,
  output logic [31:0]       cfg_nco_phase,
  output logic              cfg_nco_load,
  output logic [31:0]       cfg_nco3_inc,
  output logic [31:0]       cfg_nco3_phase,
  output logic              cfg_nco3_load,
  output logic [3:0]        cfg_ash,
  output logic [3:0]        cfg_psh,
  output logic [5:0]        cfg_bin_lo,
  output logic [5:0]        cfg_bin_hi,
  output logic [16:0]       cfg_freeze_coh,
  output logic [31:0]       cfg_freeze_pow,
  output logic [31:0]       cfg_delta,
  output logic [15*17-1:0]  cfg_coh_thr,
  output logic [16*16-1:0]  cfg_step,
  output logic              tap_request,
  output logic [6:0]        tap_sel,
  output logic              cfg_resetting,
  input  logic              tap_done,
  input  logic [45:0]       tap_value,
  input  logic [3:0]        status_index,
  input  logic              status_frozen,
  input  logic              status_bypass,
  input  logic              status_clearing
);

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // write channel: address and data in either order, one write at a time
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        have_address;
  logic        have_data;
  logic        write;

  assign write = have_address && have_data;

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      have_address <= 1'b0;
      have_data <= 1'b0;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        have_address <= 1'b1;
        s_axil_awready <= 1'b0;
      end else if (!have_address && !s_axil_bvalid) begin
        s_axil_awready <= 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        have_data <= 1'b1;
        s_axil_wready <= 1'b0;
      end else if (!have_data && !s_axil_bvalid) begin
        s_axil_wready <= 1'b1;
      end
      if (write) begin
        have_address <= 1'b0;
        have_data <= 1'b0;
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_word <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // byte-masked update of a register
  function automatic logic [31:0] merge(input logic [31:0] old_value);
    for (int i = 0; i < 4; i++) begin
      if (write_strobe[i]) begin
        old_value[8*i +: 8] = write_data[8*i +: 8];
      end
    end
    return old_value;
  endfunction

  // a 17-bit threshold takes bytes 0 and 1 and bit 16
  function automatic logic [16:0] merge_threshold(input logic [16:0] old_value);
    return {write_strobe[2] ? write_data[16] : old_value[16],
            write_strobe[1] ? write_data[15:8] : old_value[15:8],
            write_strobe[0] ? write_data[7:0] : old_value[7:0]};
  endfunction

  // the clk domain drops its pending nco loads while this is set
  always_ff @(posedge aclk) begin
    cfg_resetting <= !aresetn;
  end

  // register file, clocked only for a write or a reset
  // The gate's enable is not registered like the root gates' enables, since
  // the field registers load in the cycle of the write and at every edge of
  // the reset, and aclk leaves a whole cycle of its 1882 ps for the enable.
  logic fields_enable;
  logic fields_clk;

  assign fields_enable = write || !aresetn;

  pimc_clock_gate u_fields_gate (
    .clk(aclk),
    .enable(fields_enable),
    .test_enable(scan_en),
    .gated_clk(fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (!aresetn) begin
      cfg_bypass <= 1'b1;
      cfg_carrier_sel <= 1'b0;
      cfg_delay <= 8'd2;
      cfg_nco_inc <= 32'd0;
      cfg_nco_phase <= 32'd0;
      cfg_nco_load <= 1'b0;
      cfg_nco3_inc <= 32'd0;
      cfg_nco3_phase <= 32'd0;
      cfg_nco3_load <= 1'b0;
      cfg_ash <= 4'd4;
      cfg_psh <= 4'd4;
      cfg_bin_lo <= 6'd0;
      cfg_bin_hi <= 6'd63;
      cfg_freeze_coh <= 17'd0;
      cfg_freeze_pow <= 32'hFFFFFFFF;
      cfg_delta <= 32'h00000100;
      tap_sel <= 7'd0;
    end else if (write) begin
      case (write_word)
        10'h000: begin
          if (write_strobe[0]) begin
            cfg_bypass <= write_data[0];
            cfg_carrier_sel <= write_data[1];
          end
        end
        10'h001: begin
          if (write_strobe[0]) begin
            cfg_delay <= write_data[7:0];
          end
        end
        10'h002: cfg_nco_inc <= merge(cfg_nco_inc);
        10'h003: begin
          cfg_nco_phase <= merge(cfg_nco_phase);
          cfg_nco_load <= !cfg_nco_load;
        end
        10'h004: cfg_nco3_inc <= merge(cfg_nco3_inc);
        10'h005: begin
          cfg_nco3_phase <= merge(cfg_nco3_phase);
          cfg_nco3_load <= !cfg_nco3_load;
        end
        10'h006: begin
          if (write_strobe[0]) begin
            cfg_ash <= write_data[3:0];
          end
          if (write_strobe[1]) begin
            cfg_psh <= write_data[11:8];
          end
        end
        10'h007: begin
          if (write_strobe[0]) begin
            cfg_bin_lo <= write_data[5:0];
          end
          if (write_strobe[1]) begin
            cfg_bin_hi <= write_data[13:8];
          end
        end
        10'h008: cfg_freeze_coh <= merge_threshold(cfg_freeze_coh);
        10'h009: cfg_freeze_pow <= merge(cfg_freeze_pow);
        10'h00A: cfg_delta <= merge(cfg_delta);
        10'h031: begin
          if (write_strobe[0]) begin
            tap_sel[4:0] <= write_data[4:0];
          end
          if (write_strobe[1]) begin
            tap_sel[6:5] <= write_data[9:8];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // step thresholds and step table
  for (genvar i = 1; i < 16; i++) begin : g_coh_thr
    always_ff @(posedge fields_clk) begin
      if (!aresetn) begin
        cfg_coh_thr[17*(i-1) +: 17] <= 17'(4096 * i);
      end else if (write && write_word == 10'(16 + i)) begin
        cfg_coh_thr[17*(i-1) +: 17] <= merge_threshold(cfg_coh_thr[17*(i-1) +: 17]);
      end
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_step
    always_ff @(posedge fields_clk) begin
      if (!aresetn) begin
        cfg_step[16*i +: 16] <= 16'(2048 * (i + 1));
      end else if (write && write_word == 10'(32 + i)) begin
        if (write_strobe[0]) begin
          cfg_step[16*i +: 8] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          cfg_step[16*i+8 +: 8] <= write_data[15:8];
        end
      end
    end
  end

  // a readback request is outstanding while the two toggles differ. A TAP_SEL
  // write during one is queued and issued after its answer, which is dropped
  logic tap_write;
  logic outstanding;
  logic waiting;
  logic reissue;
  logic tap_ready;

  assign tap_write = write && write_word == 10'h031;
  assign outstanding = tap_request != tap_done;

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      tap_request <= tap_done;
      waiting <= 1'b0;
      reissue <= 1'b0;
      tap_ready <= 1'b0;
    end else if (tap_write) begin
      tap_ready <= 1'b0;
      waiting <= 1'b1;
      if (outstanding) begin
        reissue <= 1'b1;
      end else begin
        tap_request <= !tap_request;
      end
    end else if (!outstanding) begin
      if (reissue) begin
        tap_request <= !tap_request;
        reissue <= 1'b0;
      end else if (waiting) begin
        tap_ready <= 1'b1;
        waiting <= 1'b0;
      end
    end
  end

  // the answer is held in aclk registers, loaded as TAP_STATUS is set, so a
  // finished readback survives rst_n
  logic [45:0] tap_answer;
  logic        answer_load;
  logic        answer_clk;

  assign answer_load = aresetn && !tap_write && !outstanding && !reissue && waiting;

  pimc_clock_gate u_answer_gate (
    .clk(aclk),
    .enable(answer_load || !aresetn),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!aresetn) begin
      tap_answer <= '0;
    end else begin
      tap_answer <= tap_value;
    end
  end

  // read channel, one read at a time
  logic [9:0] read_word;
  logic       have_read;

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      have_read <= 1'b0;
    end else begin
      if (s_axil_arvalid && s_axil_arready) begin
        s_axil_arready <= 1'b0;
        have_read <= 1'b1;
      end else if (!have_read && !s_axil_rvalid) begin
        s_axil_arready <= 1'b1;
      end
      if (have_read) begin
        have_read <= 1'b0;
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (s_axil_arvalid && s_axil_arready) begin
      read_word <= s_axil_araddr[11:2];
    end
  end

  // read data is taken on the same edge as a write, so a write completing
  // together with a read is not yet visible to it
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      10'h000: read_value = {30'd0, cfg_carrier_sel, cfg_bypass};
      10'h001: read_value = {24'd0, cfg_delay};
      10'h002: read_value = cfg_nco_inc;
      10'h003: read_value = cfg_nco_phase;
      10'h004: read_value = cfg_nco3_inc;
      10'h005: read_value = cfg_nco3_phase;
      10'h006: read_value = {20'd0, cfg_psh, 4'd0, cfg_ash};
      10'h007: read_value = {18'd0, cfg_bin_hi, 2'd0, cfg_bin_lo};
      10'h008: read_value = {15'd0, cfg_freeze_coh};
      10'h009: read_value = cfg_freeze_pow;
      10'h00A: read_value = cfg_delta;
      10'h030: read_value = {25'd0, status_clearing, status_bypass, status_frozen, status_index};
      10'h031: read_value = {22'd0, tap_sel[6:5], 3'd0, tap_sel[4:0]};
      10'h032: read_value = tap_ready ? {{9{tap_answer[22]}}, tap_answer[22:0]} : 32'd0;
      10'h033: read_value = tap_ready ? {{9{tap_answer[45]}}, tap_answer[45:23]} : 32'd0;
      10'h034: read_value = {31'd0, tap_ready};
      10'h03F: read_value = {24'h50494D, 8'(N_LANES)};
      default: begin
        if (read_word >= 10'h011 && read_word <= 10'h01F) begin
          read_value = {15'd0, cfg_coh_thr[17*(read_word[3:0]-4'd1) +: 17]};
        end else if (read_word >= 10'h020 && read_word <= 10'h02F) begin
          read_value = {16'd0, cfg_step[16*read_word[3:0] +: 16]};
        end
      end
    endcase
  end

  always_ff @(posedge aclk) begin
    if (have_read) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
