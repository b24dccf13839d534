// one carrier's two-entry skid buffer: the head register and one skid entry
module pimc_stream_carrier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clearing,
  input  logic [31:0] tdata,
  input  logic        tvalid,
  output logic        ready,
  output logic [31:0] head_data,
  output logic        head_valid,
  input  logic        pop
);

  logic [31:0] skid_data;
  logic        skid_valid;
  logic        push;

  assign push = ready && tvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (pop) begin
        head_valid <= skid_valid || push;
        skid_valid <= 1'b0;
      end else if (push) begin
        head_valid <= 1'b1;
        skid_valid <= head_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_data <= skid_valid ? skid_data : tdata;
    end else if (push && !head_valid) begin
      head_data <= tdata;
    end
  end

  always_ff @(posedge clk) begin
    if (push && head_valid && !pop) begin
      skid_data <= tdata;
    end
  end

  // ready is registered, and low while the clear sweep runs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= !clearing && !(head_valid && (skid_valid || push) && !pop);
    end
  end

endmodule
