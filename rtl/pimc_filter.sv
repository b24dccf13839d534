module pimc_filter #(
  parameter int N_LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [31:0]           s_axis_ul_tdata,
  input  logic                  s_axis_ul_tvalid,
  output logic                  s_axis_ul_tready,
  output logic [31:0]           m_axis_ul_tdata,
  output logic                  m_axis_ul_tvalid,
  input  logic                  m_axis_ul_tready,
  input  logic                  cfg_bypass,
  input  logic                  dl_ahead,
  input  logic [3:0]            cfg_psh,
  input  logic [31:0]           cfg_delta,
  input  logic [16*16-1:0]      cfg_step,
  output logic                  clearing,
  output logic [6:0]            clear_address,
  output logic                  force_on,
  output logic                  bypass_active,
  output logic                  restart,
  output logic                  ul_accept,
  input  logic                  basis_valid,
  input  logic [N_LANES*46-1:0] basis_data,
  output logic                  basis_taken,
  output logic                  dtd_take,
  output logic [45:0]           dtd_x,
  output logic [31:0]           dtd_y,
  input  logic [3:0]            dtd_index,
  input  logic                  dtd_freeze,
  input  logic                  dtd_decided,
  input  logic                  dtd_busy,
  input  logic                  tap_request,
  input  logic [6:0]            tap_sel,
  output logic                  tap_done,
  output logic [45:0]           tap_value,
  output logic [3:0]            status_index,
  output logic                  status_frozen
);

  logic                  bypass_next;
  logic                  uplink_ready;
  logic                  power_done;
  logic                  power_pending;
  logic                  zero_sweep;
  logic                  scaled_valid;
  logic [15:0]           scaled_m;
  logic [5:0]            scaled_s;
  logic                  scaled_update;
  logic                  scaled_take;
  logic                  command_read;
  logic                  command_mac;
  logic                  command_first;
  logic                  command_last;
  logic                  command_fresh;
  logic                  command_update;
  logic [4:0]            command_tap;
  logic                  command_history_read;
  logic [4:0]            command_history_address;
  logic                  command_history_write;
  logic [4:0]            command_history_write_address;
  logic [15:0]           sweep_m;
  logic [5:0]            sweep_s;
  logic [N_LANES-1:0]    lane_wanted;
  logic                  update_wanted;
  logic                  accept_estimated;
  logic [N_LANES*46-1:0] lane_tap;
  logic [N_LANES-1:0]    sum_valid;
  logic [N_LANES*54-1:0] real_sum;
  logic [N_LANES*54-1:0] real_carry;
  logic [N_LANES*54-1:0] imag_sum;
  logic [N_LANES*54-1:0] imag_carry;
  logic [31:0]           accepted_sample;
  logic                  residual_valid;
  logic [31:0]           residual;

  assign s_axis_ul_tready = uplink_ready;

  pimc_sweep #(.N_LANES(N_LANES)) u_sweep (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_bypass(cfg_bypass),
    .dl_ahead(dl_ahead),
    .clearing(clearing),
    .clear_address(clear_address),
    .force_on(force_on),
    .bypass_active(bypass_active),
    .bypass_next(bypass_next),
    .restart(restart),
    .uplink_ready(uplink_ready),
    .power_done(power_done),
    .power_pending(power_pending),
    .basis_valid(basis_valid),
    .basis_primary(basis_data[45:0]),
    .basis_taken(basis_taken),
    .zero_sweep(zero_sweep),
    .residual_valid(scaled_valid),
    .residual_m(scaled_m),
    .residual_s(scaled_s),
    .residual_update(scaled_update),
    .residual_take(scaled_take),
    .command_read(command_read),
    .command_mac(command_mac),
    .command_first(command_first),
    .command_last(command_last),
    .command_fresh(command_fresh),
    .command_update(command_update),
    .command_tap(command_tap),
    .command_history_read(command_history_read),
    .command_history_address(command_history_address),
    .command_history_write(command_history_write),
    .command_history_write_address(command_history_write_address),
    .sweep_m(sweep_m),
    .sweep_s(sweep_s),
    .lane_wanted(lane_wanted),
    .update_wanted(update_wanted),
    .ul_accept(ul_accept),
    .accept_estimated(accept_estimated),
    .accepted_sample(accepted_sample),
    .dtd_take(dtd_take),
    .dtd_x(dtd_x),
    .dtd_y(dtd_y),
    .tap_request(tap_request),
    .tap_sel(tap_sel),
    .tap_done(tap_done),
    .tap_value(tap_value),
    .lane_tap(lane_tap)
  );

  for (genvar l = 0; l < N_LANES; l++) begin : g_lane
    pimc_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .force_on(force_on),
      .lane_wanted(lane_wanted[l]),
      .update_wanted(update_wanted),
      .command_read(command_read),
      .command_mac(command_mac),
      .command_first(command_first),
      .command_last(command_last),
      .command_fresh(command_fresh),
      .command_update(command_update),
      .command_tap(command_tap),
      .command_history_read(command_history_read),
      .command_history_address(command_history_address),
      .command_history_write(command_history_write),
      .command_history_write_address(command_history_write_address),
      .clearing(clearing),
      .clear_address(clear_address),
      .residual_m(sweep_m),
      .residual_s(sweep_s),
      .basis(basis_data[46*l +: 46]),
      .tap_data(lane_tap[46*l +: 46]),
      .sum_valid(sum_valid[l]),
      .accumulator_real_sum(real_sum[54*l +: 54]),
      .accumulator_real_carry(real_carry[54*l +: 54]),
      .accumulator_imag_sum(imag_sum[54*l +: 54]),
      .accumulator_imag_carry(imag_carry[54*l +: 54])
    );
  end

  pimc_cancel #(.N_LANES(N_LANES)) u_cancel (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_ul_tdata(s_axis_ul_tdata),
    .s_axis_ul_tvalid(s_axis_ul_tvalid),
    .s_axis_ul_tready(uplink_ready),
    .m_axis_ul_tdata(m_axis_ul_tdata),
    .m_axis_ul_tvalid(m_axis_ul_tvalid),
    .m_axis_ul_tready(m_axis_ul_tready),
    .cfg_bypass(cfg_bypass),
    .bypass_active(bypass_active),
    .bypass_next(bypass_next),
    .sum_valid(sum_valid[0]),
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

  pimc_nlms #(.N_LANES(N_LANES)) u_nlms (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .force_on(force_on),
    .bypass_active(bypass_active),
    .cfg_psh(cfg_psh),
    .cfg_delta(cfg_delta),
    .cfg_step(cfg_step),
    .power_pending(power_pending),
    .basis_taken(basis_taken),
    .basis_data(basis_data),
    .zero_sweep(zero_sweep),
    .power_done(power_done),
    .residual_in_valid(residual_valid),
    .residual_in(residual),
    .dtd_index(dtd_index),
    .dtd_freeze(dtd_freeze),
    .dtd_decided(dtd_decided),
    .scaled_valid(scaled_valid),
    .scaled_m(scaled_m),
    .scaled_s(scaled_s),
    .scaled_update(scaled_update),
    .scaled_take(scaled_take),
    .status_index(status_index),
    .status_frozen(status_frozen)
  );

endmodule
