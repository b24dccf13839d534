module pimc_basis #(parameter int N_LANES = 3) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [63:0]           pair_data,
  input  logic                  pair_valid,
  output logic                  pair_pop,
  input  logic                  force_on,
  input  logic                  bypass_active,
  input  logic                  restart,
  input  logic                  ul_accept,
  input  logic                  cfg_carrier_sel,
  input  logic [7:0]            cfg_delay,
  input  logic [31:0]           cfg_nco_inc,
  input  logic [31:0]           cfg_nco_phase,
  input  logic                  cfg_nco_load,
  input  logic [31:0]           cfg_nco3_inc,
  input  logic [31:0]           cfg_nco3_phase,
  input  logic                  cfg_nco3_load,
  input  logic                  cfg_resetting,
  output logic                  dl_ahead,
  output logic                  basis_valid,
  output logic [N_LANES*46-1:0] basis_data,
  input  logic                  basis_taken
);

  localparam bit FIFTH = (N_LANES == 4);
  localparam int LAST_STEP = FIFTH ? 21 : 20;

  // root clock gate
  logic gate_enable;
  logic clock_open;
  logic basis_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= force_on || !bypass_active;
    end
  end

  pimc_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(basis_clk)
  );

  // copy of the enable for the nco vector control, so the gate flop drives only the gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_open <= 1'b1;
    end else begin
      clock_open <= force_on || !bypass_active;
    end
  end

  // pair acceptance. Whether a frame may start and whether a pair is to be
  // discarded are decided a cycle ahead into flops, so that the pop reaches
  // the skid buffer and the accumulators through a few gates only.
  logic               frame_start;
  logic               discard_pop;
  logic               start_allowed;
  logic               discard_active;
  logic               lag_positive;
  logic               running_next;
  logic               vector_ready_next;
  logic               discard_idle_next;
  logic signed [15:0] lag;
  logic [14:0]        discard;

  assign frame_start = pair_valid && start_allowed && !bypass_active && !restart;
  assign discard_pop = pair_valid && !restart && (bypass_active ? lag_positive : discard_active);
  assign pair_pop = frame_start || discard_pop;
  assign dl_ahead = lag[15];

  // lag counts uplink samples accepted ahead of the downlink pairs. Bypass
  // ends only with the downlink not ahead, so a restart discards lag pairs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag <= 16'sd0;
      discard <= 15'd0;
    end else begin
      lag <= lag + 16'(ul_accept) - 16'(pair_pop);
      if (restart) begin
        discard <= lag[14:0];
      end else if (bypass_active) begin
        discard <= 15'd0;
      end else if (discard_pop) begin
        discard <= discard - 15'd1;
      end
    end
  end

  // the next lag is the present one moved by at most one either way
  always_comb begin
    if (restart) begin
      discard_idle_next = (lag[14:0] == 15'd0);
    end else if (bypass_active) begin
      discard_idle_next = 1'b1;
    end else if (discard_pop) begin
      discard_idle_next = (discard == 15'd1);
    end else begin
      discard_idle_next = (discard == 15'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_allowed <= 1'b0;
      discard_active <= 1'b0;
      lag_positive <= 1'b0;
    end else begin
      start_allowed <= (force_on || !bypass_active) && vector_ready_next && !running_next && discard_idle_next;
      discard_active <= !discard_idle_next;
      case ({ul_accept, pair_pop})
        2'b10:   lag_positive <= !lag[15];
        2'b01:   lag_positive <= !lag[15] && (lag[14:1] != 14'd0);
        default: lag_positive <= !lag[15] && (lag[14:0] != 15'd0);
      endcase
    end
  end

  // nco, advanced by every accepted pair. Every change of the load toggle
  // leaves a load pending until the next pair applies it with the phase
  // written last; the register file's reset and rst_n drop a pending load
  logic [31:0] phase;
  logic        load_seen;
  logic        load_pending;
  logic        load_now;

  assign load_now = load_pending || cfg_nco_load != load_seen;

  always_ff @(posedge clk) begin
    load_seen <= cfg_nco_load;
    if (!rst_n) begin
      phase <= 32'd0;
      load_pending <= 1'b0;
    end else if (cfg_resetting) begin
      load_pending <= 1'b0;
      if (pair_pop) begin
        phase <= phase + cfg_nco_inc;
      end
    end else if (pair_pop) begin
      load_pending <= 1'b0;
      phase <= load_now ? cfg_nco_phase : phase + cfg_nco_inc;
    end else begin
      load_pending <= load_now;
    end
  end

  // frame sequence, one flop for each step so that the multiplier selects
  // come straight from flops
  logic [LAST_STEP:1] at_step;
  logic               hold_free;

  // the histories may still be writing the held sample while basis_taken is
  // high, so the hold register is refilled only after basis_valid has fallen
  assign hold_free = !basis_valid;
  assign running_next = !bypass_active && (frame_start || (|at_step[LAST_STEP-1:1]));

  // the frame waits before the rotation, with nothing in the multiplier,
  // until the hold register is free
  logic [LAST_STEP:1] step_next;

  always_comb begin
    if (bypass_active) begin
      step_next = '0;
    end else if (frame_start) begin
      step_next = (LAST_STEP)'(1);
    end else if (!at_step[11] || hold_free) begin
      step_next = at_step << 1;
    end else begin
      step_next = at_step;
    end
  end

  always_ff @(posedge basis_clk) begin
    if (!rst_n) begin
      at_step <= '0;
    end else begin
      at_step <= step_next;
    end
  end

  // alignment buffers
  logic [63:0] read_data;
  logic        read_zero;

  pimc_align u_align (
    .clk(basis_clk),
    .rst_n(rst_n),
    .bypass_active(bypass_active),
    .write(frame_start),
    .write_data(pair_data),
    .read(at_step[1]),
    .delay(cfg_delay),
    .read_data(read_data),
    .read_zero(read_zero)
  );

  // carriers a and b of pair k+2-D
  logic [15:0] a_i;
  logic [15:0] a_q;
  logic [15:0] b_i;
  logic [15:0] b_q;

  always_ff @(posedge basis_clk) begin
    if (at_step[2]) begin
      if (read_zero) begin
        a_i <= 16'd0;
        a_q <= 16'd0;
        b_i <= 16'd0;
        b_q <= 16'd0;
      end else if (cfg_carrier_sel) begin
        a_i <= read_data[47:32];
        a_q <= read_data[63:48];
        b_i <= read_data[15:0];
        b_q <= read_data[31:16];
      end else begin
        a_i <= read_data[15:0];
        a_q <= read_data[31:16];
        b_i <= read_data[47:32];
        b_q <= read_data[63:48];
      end
    end
  end

  // the nco vector of the next frame is made as soon as the accumulator has
  // moved, and is taken in the first step of the frame. The clock stops in
  // bypass, so the first frame after a restart waits for its vector. A start
  // in the cycle of a pop is repeated in the next one, with the new phase
  logic        stale;
  logic        cordic_start;
  logic        cordic_done;
  logic        cordic_finishing;
  logic [17:0] cosine;
  logic [17:0] sine;
  logic [17:0] cosine3;
  logic [17:0] sine3;

  assign cordic_start = stale && clock_open;
  assign vector_ready_next = !pair_pop && !stale && (cordic_done || (cordic_finishing && clock_open));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= 1'b1;
    end else if (pair_pop) begin
      stale <= 1'b1;
    end else if (cordic_start) begin
      stale <= 1'b0;
    end
  end

  pimc_basis_cordic u_cordic (
    .clk(basis_clk),
    .rst_n(rst_n),
    .start(cordic_start),
    .phase(phase),
    .take(at_step[1]),
    .done(cordic_done),
    .finishing(cordic_finishing),
    .cosine(cosine),
    .sine(sine)
  );

  // time-shared complex multiplier. A result is out four cycles after its
  // issue and stays until the next one, so it feeds later issues directly.
  // Issue steps with 3 lanes are aa 3, |a|^2 4, p3 7, r 11, |b|^2 12,
  // r|a|^2 15 and r|b|^2 16, and with 4 lanes aa 3, ab 4, |a|^2 5, p3 7,
  // r 11, p5 12, |b|^2 13, r|a|^2 15, b_3 16 and r|b|^2 17
  localparam int STEP_AA = 3;
  localparam int STEP_AB = 4;
  localparam int STEP_ENERGY_A = FIFTH ? 5 : 4;
  localparam int STEP_P3 = 7;
  localparam int STEP_ROTATE = 11;
  localparam int STEP_P5 = 12;
  localparam int STEP_ENERGY_B = FIFTH ? 13 : 12;
  localparam int STEP_POWER_A = 15;
  localparam int STEP_ROTATE3 = 16;
  localparam int STEP_POWER_B = FIFTH ? 17 : 16;

  logic        issue;
  logic [22:0] x_i;
  logic [22:0] x_q;
  logic [17:0] y_i;
  logic [17:0] y_q;
  logic [22:0] result_i;
  logic [22:0] result_q;
  logic [16:0] energy_a;
  logic [16:0] ab_i;
  logic [16:0] ab_q;
  logic [45:0] hold [0:N_LANES-1];

  // selects shared by several steps are registered from the next step, so
  // that the operands pass an and-or only. The rotation is issued once the
  // hold register is free, and its selects stay up while it waits.
  logic        issue_other;
  logic [1:0]  round_select;
  logic        x_from_a;
  logic        x_from_result;
  logic        y_conjugate_b_next;
  logic [17:0] y_static_i;
  logic [17:0] y_static_q;
  logic        ab_next;
  logic        p5_next;
  logic        rotate3_next;

  assign ab_next = FIFTH && step_next[STEP_AB];
  assign p5_next = FIFTH && step_next[STEP_P5];
  assign rotate3_next = FIFTH && step_next[STEP_ROTATE3];

  always_ff @(posedge basis_clk) begin
    if (!rst_n) begin
      issue_other <= 1'b0;
    end else begin
      issue_other <= step_next[STEP_AA] || ab_next || step_next[STEP_ENERGY_A] || step_next[STEP_P3] || p5_next
                     || step_next[STEP_ENERGY_B] || step_next[STEP_POWER_A] || rotate3_next
                     || step_next[STEP_POWER_B];
    end
  end

  always_ff @(posedge basis_clk) begin
    if (step_next[STEP_P3]) begin
      round_select <= 2'd0;
    end else if (p5_next) begin
      round_select <= 2'd1;
    end else if (step_next[STEP_ENERGY_A] || step_next[STEP_ENERGY_B] || step_next[STEP_POWER_A]
                 || step_next[STEP_POWER_B]) begin
      round_select <= 2'd2;
    end else begin
      round_select <= 2'd3;
    end
    x_from_a <= step_next[STEP_AA] || ab_next || step_next[STEP_ENERGY_A];
    x_from_result <= step_next[STEP_P3] || step_next[STEP_ROTATE] || p5_next || step_next[STEP_POWER_A]
                     || rotate3_next;
  end

  // y operands that are known a step ahead are registered, with their
  // conjugates, so that only a and the last result are selected in the step
  assign y_conjugate_b_next = ab_next || step_next[STEP_P3] || step_next[STEP_ENERGY_B];

  always_ff @(posedge basis_clk) begin
    y_static_i <= ({18{y_conjugate_b_next}} & 18'($signed(b_i)))
                  | ({18{step_next[STEP_ENERGY_A]}} & 18'($signed(a_i)))
                  | ({18{step_next[STEP_ROTATE]}} & cosine)
                  | ({18{rotate3_next}} & cosine3)
                  | ({18{p5_next}} & 18'($signed(ab_i)))
                  | ({18{step_next[STEP_POWER_A]}} & {1'b0, energy_a});
    y_static_q <= ({18{y_conjugate_b_next}} & -18'($signed(b_q)))
                  | ({18{step_next[STEP_ENERGY_A]}} & -18'($signed(a_q)))
                  | ({18{step_next[STEP_ROTATE]}} & sine)
                  | ({18{rotate3_next}} & sine3)
                  | ({18{p5_next}} & 18'($signed(ab_q)));
  end

  assign issue = issue_other || (at_step[STEP_ROTATE] && hold_free);

  // x operand: a, b, the last result or the held rotation
  always_comb begin
    x_i = ({23{x_from_a}} & 23'($signed(a_i)))
          | ({23{at_step[STEP_ENERGY_B]}} & 23'($signed(b_i)))
          | ({23{x_from_result}} & result_i)
          | ({23{at_step[STEP_POWER_B]}} & hold[0][22:0]);
    x_q = ({23{x_from_a}} & 23'($signed(a_q)))
          | ({23{at_step[STEP_ENERGY_B]}} & 23'($signed(b_q)))
          | ({23{x_from_result}} & result_q)
          | ({23{at_step[STEP_POWER_B]}} & hold[0][45:23]);
  end

  // y operand: a, the last result or a registered operand
  always_comb begin
    y_i = ({18{at_step[STEP_AA]}} & 18'($signed(a_i)))
          | ({18{at_step[STEP_POWER_B]}} & {1'b0, result_i[16:0]})
          | y_static_i;
    y_q = ({18{at_step[STEP_AA]}} & 18'($signed(a_q)))
          | y_static_q;
  end

  pimc_basis_cmul u_cmul (
    .clk(basis_clk),
    .rst_n(rst_n),
    .issue(issue),
    .x_i(x_i),
    .x_q(x_q),
    .y_i(y_i),
    .y_q(y_q),
    .round_select(round_select),
    .result_i(result_i),
    .result_q(result_q)
  );

  always_ff @(posedge basis_clk) begin
    if (FIFTH ? at_step[9] : at_step[8]) begin
      energy_a <= result_i[16:0];
    end
  end

  // hold register, lane 0 written once it is free
  always_ff @(posedge basis_clk) begin
    if (at_step[STEP_POWER_A]) begin
      hold[0] <= {result_q, result_i};
    end
    if (at_step[19]) begin
      hold[1] <= {result_q, result_i};
    end
  end

  if (N_LANES > 2) begin : g_power_b
    always_ff @(posedge basis_clk) begin
      if (at_step[LAST_STEP]) begin
        hold[2] <= {result_q, result_i};
      end
    end
  end

  always_ff @(posedge basis_clk) begin
    if (!rst_n) begin
      basis_valid <= 1'b0;
    end else if (bypass_active) begin
      basis_valid <= 1'b0;
    end else if (at_step[LAST_STEP]) begin
      basis_valid <= 1'b1;
    end else if (basis_taken) begin
      basis_valid <= 1'b0;
    end
  end

  // fifth-order lane with its own nco
  if (FIFTH) begin : g_fifth
    logic [31:0] phase3;
    logic        load3_seen;
    logic        load3_pending;
    logic        load3_now;

    assign load3_now = load3_pending || cfg_nco3_load != load3_seen;

    always_ff @(posedge clk) begin
      load3_seen <= cfg_nco3_load;
      if (!rst_n) begin
        phase3 <= 32'd0;
        load3_pending <= 1'b0;
      end else if (cfg_resetting) begin
        load3_pending <= 1'b0;
        if (pair_pop) begin
          phase3 <= phase3 + cfg_nco3_inc;
        end
      end else if (pair_pop) begin
        load3_pending <= 1'b0;
        phase3 <= load3_now ? cfg_nco3_phase : phase3 + cfg_nco3_inc;
      end else begin
        load3_pending <= load3_now;
      end
    end

    pimc_basis_cordic u_cordic3 (
      .clk(basis_clk),
      .rst_n(rst_n),
      .start(cordic_start),
      .phase(phase3),
      .take(at_step[1]),
      .done(),
      .finishing(),
      .cosine(cosine3),
      .sine(sine3)
    );

    always_ff @(posedge basis_clk) begin
      if (at_step[8]) begin
        ab_i <= result_i[16:0];
        ab_q <= result_q[16:0];
      end
      if (at_step[20]) begin
        hold[3] <= {result_q, result_i};
      end
    end
  end else begin : g_third
    assign cosine3 = 18'd0;
    assign sine3 = 18'd0;
    assign ab_i = 17'd0;
    assign ab_q = 17'd0;
  end

  always_comb begin
    for (int l = 0; l < N_LANES; l++) begin
      basis_data[46*l +: 46] = hold[l];
    end
  end

endmodule
