// Gear table of the chunker's rolling hash.
package gear_pkg;

  typedef logic [31:0] gear_table_t [256];

  function automatic logic [31:0] fmix32(logic [31:0] value);
    logic [31:0] mixed;
    mixed = value;
    mixed = mixed ^ (mixed >> 16);
    mixed = mixed * 32'h85EB_CA6B;
    mixed = mixed ^ (mixed >> 13);
    mixed = mixed * 32'hC2B2_AE35;
    mixed = mixed ^ (mixed >> 16);
    return mixed;
  endfunction

  // G[i] = fmix32((i + 1) * 0x9E3779B1), all arithmetic modulo 2**32
  function automatic gear_table_t gear_table();
    gear_table_t entries;
    for (int i = 0; i < 256; i++) begin
      entries[i] = fmix32(32'(i + 1) * 32'h9E37_79B1);
    end
    return entries;
  endfunction

  localparam gear_table_t GEAR = gear_table();

endpackage
