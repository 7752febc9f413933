// Behavioural single-port SRAM shared by the fakeram simulation models.
package sram_test_pkg;

  // FAULT KINDS
  // Only SRAMs named by +sram_fault carry a fault. The testbench may change
  // its kind between BIST runs.
  typedef enum {
    FAULT_STUCK,      // bit stuck_bit of word 1 reads as 1
    FAULT_COUPLING    // a 0 to 1 write of bit 0 in word 2 clears bit 0 of word 3
  } fault_kind_t;

  fault_kind_t fault_kind = FAULT_STUCK;
  int          stuck_bit = 0;

  // ACCESS LOG
  // While logging is set, each model counts its enabled cycles and notes the
  // first one, as a count of its clock edges, under its own instance path.
  bit     logging = 1'b0;
  int     accesses [string];
  longint first_access [string];
  int     words [string];

  function automatic void start_log();
    accesses.delete();
    first_access.delete();
    words.delete();
    logging = 1'b1;
  endfunction

endpackage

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

  import sram_test_pkg::*;

  localparam int AGGRESSOR = 2;   // words of the coupling fault
  localparam int VICTIM = 3;

  logic [DATA_BITS-1:0] mem [2**ADDR_BITS];
  logic                 faulty;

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
    faulty = 1'b0;
    path = plain_name($sformatf("%m"));
    if ($value$plusargs("sram_fault=%s", patterns)) begin
      first = 0;
      for (int i = 0; i <= patterns.len(); i++) begin
        if (i == patterns.len() || patterns[i] == ",") begin
          if (i > first && contains(path, plain_name(patterns.substr(first, i - 1)))) begin
            faulty = 1'b1;
          end
          first = i + 1;
        end
      end
    end
    if (faulty) begin
      $display("sram_model: stuck-at-1 fault on bit 0 of word 1 in %s", path);
    end
  end

  // ACCESS
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (faulty && fault_kind == FAULT_COUPLING && addr_in == AGGRESSOR && wd_in[0] && !mem[AGGRESSOR][0]) begin
          mem[VICTIM][0] <= 1'b0;
        end
      end
      rd_out <= mem[addr_in];
      if (faulty && fault_kind == FAULT_STUCK && addr_in == 1) begin
        rd_out[stuck_bit % DATA_BITS] <= 1'b1;
      end
    end
  end

  // LOG
  longint edges = 0;

  always @(posedge clk) begin
    if (logging && ce_in === 1'b1) begin
      if (!accesses.exists(path)) begin
        accesses[path] = 0;
        first_access[path] = edges;
        words[path] = 2**ADDR_BITS;
      end
      accesses[path]++;
    end
    edges++;
  end

endmodule
