// Reference model of gear chunking and descriptors for the testbench.
package chunk_model_pkg;

  import sha256_pkg::*;

  localparam int CONTEXTS     = 64;
  localparam int PAGE_BEATS   = 512;
  localparam int PAGE_BYTES   = 4096;
  localparam int MIN_CHUNK    = 1024;
  localparam int NORMAL_CHUNK = 4096;
  localparam int MAX_CHUNK    = 16384;

  localparam logic [31:0] SMALL_CHUNK_MASK = 32'hFFF00000;  // below NORMAL_CHUNK
  localparam logic [31:0] LARGE_CHUNK_MASK = 32'hFFE00000;  // from NORMAL_CHUNK on

  typedef logic [319:0] descriptor_t;
  typedef byte unsigned page_t [PAGE_BYTES];

  // GEAR HASH
  function automatic logic [31:0] fmix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] gear(input byte unsigned value);
    return fmix32((32'(value) + 32'd1) * 32'h9E3779B1);
  endfunction

  function automatic logic [31:0] roll(input logic [31:0] hash, input byte unsigned value);
    return (hash << 1) + gear(value);
  endfunction

  // Length counts the open chunk including the byte that gave this hash
  function automatic bit chunk_ends(input int length, input logic [31:0] hash);
    if (length >= MAX_CHUNK) begin
      return 1'b1;
    end
    if (length >= NORMAL_CHUNK) begin
      return (hash & LARGE_CHUNK_MASK) == 32'd0;
    end
    if (length >= MIN_CHUNK) begin
      return (hash & SMALL_CHUNK_MASK) == 32'd0;
    end
    return 1'b0;
  endfunction

  // DESCRIPTOR FIELDS
  function automatic descriptor_t make_descriptor(input logic [255:0] fingerprint, input int length,
                                                  input longint unsigned offset, input int context_id,
                                                  input bit close);
    descriptor_t result;
    result = '0;
    result[255:0] = fingerprint;
    result[270:256] = 15'(length);
    result[310:271] = 40'(offset);
    result[316:311] = 6'(context_id);
    result[317] = close;
    return result;
  endfunction

  function automatic int descriptor_context(input descriptor_t value);
    return int'(value[316:311]);
  endfunction

  function automatic int descriptor_length(input descriptor_t value);
    return int'(value[270:256]);
  endfunction

  function automatic string describe(input descriptor_t value);
    return $sformatf("context %0d offset %0d length %0d close %0b zero %0b fingerprint %h",
                     value[316:311], value[310:271], value[270:256], value[317], value[319:318],
                     value[255:0]);
  endfunction

  // CONTEXT STATE AND EXPECTED DESCRIPTORS
  class chunk_model;
    logic [31:0]     hash [CONTEXTS];
    longint unsigned write_bytes [CONTEXTS];
    byte unsigned    open_chunk [CONTEXTS][$];
    descriptor_t     expected [CONTEXTS][$];

    function new();
      for (int c = 0; c < CONTEXTS; c++) begin
        restart(c);
      end
    endfunction

    function void restart(input int context_id);
      hash[context_id] = 32'd0;
      write_bytes[context_id] = 0;
      open_chunk[context_id].delete();
    endfunction

    function bit open_chunks();
      for (int c = 0; c < CONTEXTS; c++) begin
        if (open_chunk[c].size() > 0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Returns 1 when an open chunk is lost. The flag is taken before the
    // loop because Verilator 5.046 drops a flag set in a loop that also
    // calls restart().
    function bit restart_all();
      bit lost;
      lost = open_chunks();
      for (int c = 0; c < CONTEXTS; c++) begin
        restart(c);
      end
      return lost;
    endfunction

    function void flush_expected();
      for (int c = 0; c < CONTEXTS; c++) begin
        expected[c].delete();
      end
    endfunction

    function int pending();
      int total;
      total = 0;
      for (int c = 0; c < CONTEXTS; c++) begin
        total += expected[c].size();
      end
      return total;
    endfunction

    function void end_chunk(input int context_id, input bit close);
      int length;
      length = open_chunk[context_id].size();
      expected[context_id].push_back(make_descriptor(sha256(open_chunk[context_id]), length,
                                                     write_bytes[context_id] - longint'(length),
                                                     context_id, close));
      open_chunk[context_id].delete();
    endfunction

    function void add_page(input int context_id, input page_t data, input bit close);
      for (int i = 0; i < PAGE_BYTES; i++) begin
        hash[context_id] = roll(hash[context_id], data[i]);
        open_chunk[context_id].push_back(data[i]);
        write_bytes[context_id]++;
        if (chunk_ends(open_chunk[context_id].size(), hash[context_id])) begin
          end_chunk(context_id, close && i == PAGE_BYTES - 1);
        end
      end

      if (close) begin
        if (open_chunk[context_id].size() > 0) begin
          end_chunk(context_id, 1'b1);
        end
        restart(context_id);
      end
    endfunction

    // Empty string when the descriptor is the head of its context's queue
    function string check(input descriptor_t actual);
      int context_id;
      descriptor_t head;

      context_id = descriptor_context(actual);
      if (expected[context_id].size() == 0) begin
        return $sformatf("unexpected descriptor: %s", describe(actual));
      end
      head = expected[context_id].pop_front();
      if (actual !== head) begin
        return $sformatf("descriptor mismatch\n  seen     %s\n  expected %s", describe(actual), describe(head));
      end
      return "";
    endfunction
  endclass

endpackage
