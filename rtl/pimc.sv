module pimc #(parameter int N_LANES = 3) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk,
  input  logic        aresetn,
  input  logic [31:0] s_axis_dl0_tdata,
  input  logic        s_axis_dl0_tvalid,
  output logic        s_axis_dl0_tready,
  input  logic [31:0] s_axis_dl1_tdata,
  input  logic        s_axis_dl1_tvalid,
  output logic        s_axis_dl1_tready,
  input  logic [31:0] s_axis_ul_tdata,
  input  logic        s_axis_ul_tvalid,
  output logic        s_axis_ul_tready,
  output logic [31:0] m_axis_ul_tdata,
  output logic        m_axis_ul_tvalid,
  input  logic        m_axis_ul_tready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // chains are inserted after synthesis
  assign scan_out = 16'd0;

  // register fields
  logic              cfg_bypass;
  logic              cfg_carrier_sel;
  logic [7:0]        cfg_delay;
  logic [31:0]       cfg_nco_inc;
  logic [31:0]       cfg_nco_phase;
  logic              cfg_nco_load;
  logic [31:0]       cfg_nco3_inc;
  logic [31:0]       cfg_nco3_phase;
  logic              cfg_nco3_load;
  logic              cfg_resetting;
  logic [3:0]        cfg_ash;
  logic [3:0]        cfg_psh;
  logic [5:0]        cfg_bin_lo;
  logic [5:0]        cfg_bin_hi;
  logic [16:0]       cfg_freeze_coh;
  logic [31:0]       cfg_freeze_pow;
  logic [31:0]       cfg_delta;
  logic [15*17-1:0]  cfg_coh_thr;
  logic [16*16-1:0]  cfg_step;
  logic              tap_request;
  logic [6:0]        tap_sel;
  logic              tap_done;
  logic [45:0]       tap_value;
  logic [3:0]        status_index;
  logic              status_frozen;

  // sequencing
  logic                  clearing;
  logic [6:0]            clear_address;
  logic                  force_on;
  logic                  bypass_active;
  logic                  restart;
  logic                  ul_accept;
  logic                  dl_ahead;
  logic                  basis_valid;
  logic [N_LANES*46-1:0] basis_data;
  logic                  basis_taken;
  logic                  dtd_take;
  logic [45:0]           dtd_x;
  logic [31:0]           dtd_y;
  logic [3:0]            dtd_index;
  logic                  dtd_freeze;
  logic                  dtd_decided;
  logic                  dtd_busy;

  // downlink pair
  logic        dl0_ready;
  logic        dl1_ready;
  logic [63:0] pair_data;
  logic        pair_valid;
  logic        pair_pop;
  logic        ul_ready;

  // no stream transfer while rst_n is low
  assign s_axis_dl0_tready = dl0_ready && rst_n;
  assign s_axis_dl1_tready = dl1_ready && rst_n;
  assign s_axis_ul_tready = ul_ready && rst_n;

  pimc_stream_in u_stream_in (
    .clk(clk),
    .rst_n(rst_n),
    .clearing(clearing),
    .s_axis_dl0_tdata(s_axis_dl0_tdata),
    .s_axis_dl0_tvalid(s_axis_dl0_tvalid),
    .s_axis_dl1_tdata(s_axis_dl1_tdata),
    .s_axis_dl1_tvalid(s_axis_dl1_tvalid),
    .dl0_ready(dl0_ready),
    .dl1_ready(dl1_ready),
    .pair_data(pair_data),
    .pair_valid(pair_valid),
    .pair_pop(pair_pop)
  );

  pimc_basis #(.N_LANES(N_LANES)) u_basis (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pair_data(pair_data),
    .pair_valid(pair_valid),
    .pair_pop(pair_pop),
    .force_on(force_on),
    .bypass_active(bypass_active),
    .restart(restart),
    .ul_accept(ul_accept),
    .cfg_carrier_sel(cfg_carrier_sel),
    .cfg_delay(cfg_delay),
    .cfg_nco_inc(cfg_nco_inc),
    .cfg_nco_phase(cfg_nco_phase),
    .cfg_nco_load(cfg_nco_load),
    .cfg_nco3_inc(cfg_nco3_inc),
    .cfg_nco3_phase(cfg_nco3_phase),
    .cfg_nco3_load(cfg_nco3_load),
    .cfg_resetting(cfg_resetting),
    .dl_ahead(dl_ahead),
    .basis_valid(basis_valid),
    .basis_data(basis_data),
    .basis_taken(basis_taken)
  );

  pimc_filter #(.N_LANES(N_LANES)) u_filter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .s_axis_ul_tdata(s_axis_ul_tdata),
    .s_axis_ul_tvalid(s_axis_ul_tvalid),
    .s_axis_ul_tready(ul_ready),
    .m_axis_ul_tdata(m_axis_ul_tdata),
    .m_axis_ul_tvalid(m_axis_ul_tvalid),
    .m_axis_ul_tready(m_axis_ul_tready),
    .cfg_bypass(cfg_bypass),
    .dl_ahead(dl_ahead),
    .cfg_psh(cfg_psh),
    .cfg_delta(cfg_delta),
    .cfg_step(cfg_step),
    .clearing(clearing),
    .clear_address(clear_address),
    .force_on(force_on),
    .bypass_active(bypass_active),
    .restart(restart),
    .ul_accept(ul_accept),
    .basis_valid(basis_valid),
    .basis_data(basis_data),
    .basis_taken(basis_taken),
    .dtd_take(dtd_take),
    .dtd_x(dtd_x),
    .dtd_y(dtd_y),
    .dtd_index(dtd_index),
    .dtd_freeze(dtd_freeze),
    .dtd_decided(dtd_decided),
    .dtd_busy(dtd_busy),
    .tap_request(tap_request),
    .tap_sel(tap_sel),
    .tap_done(tap_done),
    .tap_value(tap_value),
    .status_index(status_index),
    .status_frozen(status_frozen)
  );

  pimc_dtd u_dtd (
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
    .dtd_index(dtd_index),
    .dtd_freeze(dtd_freeze),
    .dtd_decided(dtd_decided),
    .dtd_busy(dtd_busy)
  );

  pimc_regs #(.N_LANES(N_LANES)) u_regs (
    .aclk(aclk),
    .aresetn(aresetn),
    .scan_en(scan_en),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .cfg_bypass(cfg_bypass),
    .cfg_carrier_sel(cfg_carrier_sel),
    .cfg_delay(cfg_delay),
    .cfg_nco_inc(cfg_nco_inc),
    .cfg_nco_phase(cfg_nco_phase),
    .cfg_nco_load(cfg_nco_load),
    .cfg_nco3_inc(cfg_nco3_inc),
    .cfg_nco3_phase(cfg_nco3_phase),
    .cfg_nco3_load(cfg_nco3_load),
    .cfg_ash(cfg_ash),
    .cfg_psh(cfg_psh),
    .cfg_bin_lo(cfg_bin_lo),
    .cfg_bin_hi(cfg_bin_hi),
    .cfg_freeze_coh(cfg_freeze_coh),
    .cfg_freeze_pow(cfg_freeze_pow),
    .cfg_delta(cfg_delta),
    .cfg_coh_thr(cfg_coh_thr),
    .cfg_step(cfg_step),
    .tap_request(tap_request),
    .tap_sel(tap_sel),
    .cfg_resetting(cfg_resetting),
    .tap_done(tap_done),
    .tap_value(tap_value),
    .status_index(status_index),
    .status_frozen(status_frozen),
    .status_bypass(bypass_active),
    .status_clearing(clearing)
  );

endmodule
