// Chunk end select and open-chunk length over the eight positions of a beat.
module boundary_select (
  input  logic        clk,
  input  logic        rst,
  input  logic        valid,
  input  logic        first,
  input  logic        last,
  input  logic [7:0]  strict_match,
  input  logic [7:0]  loose_match,
  input  logic [8:0]  top_need,
  input  logic [2:0]  load_top,     // hash bits 30:28 loaded for the page
  input  logic [13:0] load_length,
  output logic [13:0] length,       // open-chunk length after the last beat
  output logic        mark_valid,
  output logic [11:0] mark_offset,
  output logic        mark_page_end
);

  localparam int MIN_LENGTH = 1024;
  localparam int NORMAL_LENGTH = 4096;
  localparam int MAX_LENGTH = 16384;

  logic [13:0] next_length;
  logic [2:0]  top [3];
  logic [7:0]  strict_hit;
  logic [7:0]  loose_hit;
  logic [7:0]  cut;
  logic        cut_any;
  logic [2:0]  cut_position;
  logic [8:0]  beat;
  logic [8:0]  beat_count;

  assign next_length = first ? load_length + 14'd8 : length + 14'd8;

  // LOADED TOP BITS
  assign top[0] = first ? load_top : 3'b000;
  assign top[1] = first ? {load_top[1:0], 1'b0} : 3'b000;
  assign top[2] = first ? {load_top[0], 2'b00} : 3'b000;

  for (genvar k = 0; k < 3; k++) begin : g_top
    assign strict_hit[k] = strict_match[k] && top[k] == top_need[3*k +: 3];
    assign loose_hit[k] = loose_match[k] && top[k] == top_need[3*k +: 3];
  end

  assign strict_hit[7:3] = strict_match[7:3];
  assign loose_hit[7:3] = loose_match[7:3];

  // CUT PER POSITION
  // Position k holds the chunk's byte start_length + k + 1, so each limit is a
  // compare against a constant. The loaded length comes late from the SRAM, so
  // its compares are made apart and only the results pass the first-beat mux.
  for (genvar k = 0; k < 8; k++) begin : g_cut
    logic eligible;
    logic normal;
    logic forced;

    assign eligible = first ? load_length >= 14'(MIN_LENGTH - 1 - k) : length >= 14'(MIN_LENGTH - 1 - k);
    assign normal = first ? load_length >= 14'(NORMAL_LENGTH - 1 - k) : length >= 14'(NORMAL_LENGTH - 1 - k);
    assign forced = first ? load_length == 14'(MAX_LENGTH - 1 - k) : length == 14'(MAX_LENGTH - 1 - k);
    assign cut[k] = forced || (eligible && (normal ? loose_hit[k] : strict_hit[k]));
  end

  // FIRST CUT
  always_comb begin
    cut_position = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (cut[k]) begin
        cut_position = 3'(k);
      end
    end
  end

  assign cut_any = |cut;

  always_ff @(posedge clk) begin
    if (valid) begin
      length <= cut_any ? 14'd7 - 14'(cut_position) : next_length;
    end
  end

  // MARK OUTPUT
  assign beat = first ? 9'd0 : beat_count;

  always_ff @(posedge clk) begin
    if (valid) begin
      beat_count <= beat + 9'd1;
    end
    mark_offset <= {beat, cut_position};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid <= 1'b0;
      mark_page_end <= 1'b0;
    end else begin
      mark_valid <= valid && cut_any;
      mark_page_end <= valid && last;
    end
  end

endmodule
