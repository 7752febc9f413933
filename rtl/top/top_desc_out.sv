// East output stage that assembles descriptor beats and drives the desc_* pins.
module top_desc_out
  import dedup_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       test_enable,
  input  logic                                       port_rst_n,   // falls with the pin, rises two edges after it
  input  logic                                       beat_valid,
  input  logic [DESC_BEAT_BITS-1:0]                  beat_data,
  output logic                                       sent,
  output logic                                       desc_valid,
  input  logic                                       desc_ready,
  output logic [DESC_BITS-1:0]                       desc_data
);

  localparam int BEATS = DESC_BITS / DESC_BEAT_BITS;

  logic [BEATS-1:0][DESC_BEAT_BITS-1:0] collect;
  logic [1:0]                           beat_index;
  logic                                 collect_full;
  logic                                 out_valid;
  logic                                 load_out;

  // ASSEMBLY
  for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
    logic beat_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && beat_index == 2'(beat)),
      .test_enable (test_enable),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      collect[beat] <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= '0;
      collect_full <= 1'b0;
    end else begin
      if (beat_valid) begin
        beat_index <= beat_index + 2'd1;
      end
      if (beat_valid && beat_index == 2'(BEATS - 1)) begin
        collect_full <= 1'b1;
      end else if (load_out) begin
        collect_full <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTER
  // desc_ready reaches only the registers of this stage, never the spine.
  // The spine sends a descriptor only against a free slot here, so the
  // assembly register holds the next one while desc_ready is low.
  assign load_out = collect_full && (!out_valid || desc_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      sent <= 1'b0;
    end else begin
      out_valid <= collect_full || (out_valid && !desc_ready);
      sent <= out_valid && desc_ready;
    end
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    desc_data <= collect;
  end

  assign desc_valid = out_valid && port_rst_n;

endmodule
