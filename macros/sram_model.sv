// Behavioural single-port SRAM shared by the fakeram simulation models.
module sram_model #(
  parameter int ADDR_BITS = 6,
  parameter int DATA_BITS = 28
) (
  input  logic                 clk,
  input  logic                 ce_in,
  input  logic                 we_in,
  input  logic [ADDR_BITS-1:0] addr_in,
  input  logic [DATA_BITS-1:0] wd_in,
  output logic [DATA_BITS-1:0] rd_out
);

  logic [DATA_BITS-1:0] mem [2**ADDR_BITS];
  logic                 stuck;  // bit 0 of word 1 reads as 1

  // NAME MATCH
  // Escaped netlist names keep their backslash and trailing blank, and some
  // tools print hierarchy with '/'. Both are folded away before the match.
  function automatic string plain_name(string name);
    string result;
    result = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] == "/") begin
        result = {result, "."};
      end else if (name[i] != "\\" && name[i] != " ") begin
        result = {result, name.substr(i, i)};
      end
    end
    return result;
  endfunction

  function automatic bit contains(string text, string pattern);
    if (pattern.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // FAULT SELECTION
  string patterns;
  string path;
  int    first;

  initial begin
    stuck = 1'b0;
    path = plain_name($sformatf("%m"));
    if ($value$plusargs("sram_fault=%s", patterns)) begin
      first = 0;
      for (int i = 0; i <= patterns.len(); i++) begin
        if (i == patterns.len() || patterns[i] == ",") begin
          if (i > first && contains(path, plain_name(patterns.substr(first, i - 1)))) begin
            stuck = 1'b1;
          end
          first = i + 1;
        end
      end
    end
    if (stuck) begin
      $display("sram_model: stuck-at-1 fault on bit 0 of word 1 in %s", path);
    end
  end

  // ACCESS
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (stuck && addr_in == 1) begin
        rd_out[0] <= 1'b1;
      end
    end
  end

endmodule
