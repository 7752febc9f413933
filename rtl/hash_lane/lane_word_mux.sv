// Output register fed from a set of words through a one-hot select decoded a cycle ahead.
module lane_word_mux #(
  parameter int SOURCES = 3,
  parameter int WORDS = 4,
  parameter int WIDTH = 256,
  parameter int SOURCE_BITS = $clog2(SOURCES),
  parameter int WORD_BITS = $clog2(WORDS)
) (
  input  logic                                     clk,
  input  logic [SOURCE_BITS-1:0]                   source_next,
  input  logic [WORD_BITS-1:0]                     word_next,
  input  logic [SOURCES-1:0][WORDS-1:0][WIDTH-1:0] words,
  output logic [WIDTH-1:0]                         data
);

  // The decode sits before the select register, so the wide AND-OR tree
  // behind it starts straight from flops.
  logic [SOURCES-1:0][WORDS-1:0] select;
  logic [WIDTH-1:0]              picked;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      for (int w = 0; w < WORDS; w++) begin
        select[s][w] <= source_next == SOURCE_BITS'(s) && word_next == WORD_BITS'(w);
      end
    end
  end

  always_comb begin
    picked = '0;
    for (int s = 0; s < SOURCES; s++) begin
      for (int w = 0; w < WORDS; w++) begin
        picked = picked | (select[s][w] ? words[s][w] : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    data <= picked;
  end

endmodule
