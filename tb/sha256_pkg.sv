// SHA-256 of a byte string for the testbench reference model.
package sha256_pkg;

  typedef byte unsigned byte_queue_t [$];

  localparam logic [31:0] ROUND_CONSTANT [64] = '{
    32'h428a2f98, 32'h71374491, 32'hb5c0fbcf, 32'he9b5dba5, 32'h3956c25b, 32'h59f111f1, 32'h923f82a4, 32'hab1c5ed5,
    32'hd807aa98, 32'h12835b01, 32'h243185be, 32'h550c7dc3, 32'h72be5d74, 32'h80deb1fe, 32'h9bdc06a7, 32'hc19bf174,
    32'he49b69c1, 32'hefbe4786, 32'h0fc19dc6, 32'h240ca1cc, 32'h2de92c6f, 32'h4a7484aa, 32'h5cb0a9dc, 32'h76f988da,
    32'h983e5152, 32'ha831c66d, 32'hb00327c8, 32'hbf597fc7, 32'hc6e00bf3, 32'hd5a79147, 32'h06ca6351, 32'h14292967,
    32'h27b70a85, 32'h2e1b2138, 32'h4d2c6dfc, 32'h53380d13, 32'h650a7354, 32'h766a0abb, 32'h81c2c92e, 32'h92722c85,
    32'ha2bfe8a1, 32'ha81a664b, 32'hc24b8b70, 32'hc76c51a3, 32'hd192e819, 32'hd6990624, 32'hf40e3585, 32'h106aa070,
    32'h19a4c116, 32'h1e376c08, 32'h2748774c, 32'h34b0bcb5, 32'h391c0cb3, 32'h4ed8aa4a, 32'h5b9cca4f, 32'h682e6ff3,
    32'h748f82ee, 32'h78a5636f, 32'h84c87814, 32'h8cc70208, 32'h90befffa, 32'ha4506ceb, 32'hbef9a3f7, 32'hc67178f2
  };

  localparam logic [255:0] INITIAL_STATE = {
    32'h6a09e667, 32'hbb67ae85, 32'h3c6ef372, 32'ha54ff53a,
    32'h510e527f, 32'h9b05688c, 32'h1f83d9ab, 32'h5be0cd19
  };

  function automatic logic [31:0] rotr(input logic [31:0] x, input int n);
    return (x >> n) | (x << (32 - n));
  endfunction

  // One 512-bit block, byte 0 of the block in bits 511:504
  function automatic logic [255:0] compress(input logic [255:0] state, input logic [511:0] block);
    logic [31:0] w [64];
    logic [31:0] v [8];
    logic [31:0] a, b, c, d, e, f, g, h;
    logic [31:0] s0, s1, t1, t2;

    for (int i = 0; i < 16; i++) begin
      w[i] = block[511 - 32 * i -: 32];
    end
    for (int i = 16; i < 64; i++) begin
      s0 = rotr(w[i-15], 7) ^ rotr(w[i-15], 18) ^ (w[i-15] >> 3);
      s1 = rotr(w[i-2], 17) ^ rotr(w[i-2], 19) ^ (w[i-2] >> 10);
      w[i] = w[i-16] + s0 + w[i-7] + s1;
    end

    for (int i = 0; i < 8; i++) begin
      v[i] = state[255 - 32 * i -: 32];
    end
    a = v[0];
    b = v[1];
    c = v[2];
    d = v[3];
    e = v[4];
    f = v[5];
    g = v[6];
    h = v[7];

    for (int i = 0; i < 64; i++) begin
      s1 = rotr(e, 6) ^ rotr(e, 11) ^ rotr(e, 25);
      t1 = h + s1 + ((e & f) ^ (~e & g)) + ROUND_CONSTANT[i] + w[i];
      s0 = rotr(a, 2) ^ rotr(a, 13) ^ rotr(a, 22);
      t2 = s0 + ((a & b) ^ (a & c) ^ (b & c));
      h = g;
      g = f;
      f = e;
      e = d + t1;
      d = c;
      c = b;
      b = a;
      a = t1 + t2;
    end

    return {v[0] + a, v[1] + b, v[2] + c, v[3] + d, v[4] + e, v[5] + f, v[6] + g, v[7] + h};
  endfunction

  // Digest with H0 in bits 255:224
  function automatic logic [255:0] sha256(input byte_queue_t message);
    logic [255:0]   state;
    logic [511:0]   block;
    logic [63:0]    bit_length;
    byte unsigned   padded [$];

    padded = message;
    bit_length = 64'(message.size()) * 8;
    padded.push_back(8'h80);
    while (padded.size() % 64 != 56) begin
      padded.push_back(8'h00);
    end
    for (int i = 7; i >= 0; i--) begin
      padded.push_back(bit_length[8 * i +: 8]);
    end

    state = INITIAL_STATE;
    for (int base = 0; base < padded.size(); base += 64) begin
      for (int i = 0; i < 64; i++) begin
        block[511 - 8 * i -: 8] = padded[base + i];
      end
      state = compress(state, block);
    end
    return state;
  endfunction

  function automatic byte_queue_t text_bytes(input string text);
    byte_queue_t result;
    for (int i = 0; i < text.len(); i++) begin
      result.push_back(text[i]);
    end
    return result;
  endfunction

  // FIPS 180-4 examples
  function automatic bit self_test();
    logic [255:0] short_digest;
    logic [255:0] long_digest;

    short_digest = sha256(text_bytes("abc"));
    long_digest = sha256(text_bytes("abcdbcdecdefdefgefghfghighijhijkijkljklmklmnlmnomnopnopq"));
    return short_digest == 256'hba7816bf_8f01cfea_414140de_5dae2223_b00361a3_96177a9c_b410ff61_f20015ad
        && long_digest == 256'h248d6a61_d20638b8_e5c02693_0c3e6039_a33ce459_64ff2167_f6ecedd4_19db06c1;
  endfunction

endpackage
