// SHA-256 compression of one 64-byte block at one round per cycle.
module sha_core (
  input  logic         clk,
  input  logic         rst,
  input  logic         midstate_load,
  input  logic         midstate_init,
  input  logic [255:0] midstate_value,  // H0 in 255:224
  input  logic         block_valid,
  input  logic [511:0] block_data,      // byte k in 8k+7:8k
  input  logic         block_last,
  output logic         block_ready,
  output logic         busy,
  output logic [255:0] midstate,
  output logic         digest_valid,
  input  logic         digest_ready,
  output logic [255:0] digest
);

  typedef logic [31:0] word_t;

  localparam logic [255:0] INITIAL_HASH = {
    32'h6a09e667, 32'hbb67ae85, 32'h3c6ef372, 32'ha54ff53a,
    32'h510e527f, 32'h9b05688c, 32'h1f83d9ab, 32'h5be0cd19
  };

  // ROUND FUNCTIONS
  function automatic word_t rotate(input word_t value, input int amount);
    return (value >> amount) | (value << (32 - amount));
  endfunction

  function automatic word_t big_sigma0(input word_t value);
    return rotate(value, 2) ^ rotate(value, 13) ^ rotate(value, 22);
  endfunction

  function automatic word_t big_sigma1(input word_t value);
    return rotate(value, 6) ^ rotate(value, 11) ^ rotate(value, 25);
  endfunction

  function automatic word_t small_sigma0(input word_t value);
    return rotate(value, 7) ^ rotate(value, 18) ^ (value >> 3);
  endfunction

  function automatic word_t small_sigma1(input word_t value);
    return rotate(value, 17) ^ rotate(value, 19) ^ (value >> 10);
  endfunction

  // 3:2 compressor, carry in 63:32 and sum in 31:0
  function automatic logic [63:0] csa(input word_t x, input word_t y, input word_t z);
    word_t sum;
    word_t carry;
    sum = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {carry << 1, sum};
  endfunction

  function automatic word_t round_constant(input logic [5:0] index);
    case (index)
      6'd0:  return 32'h428a2f98;
      6'd1:  return 32'h71374491;
      6'd2:  return 32'hb5c0fbcf;
      6'd3:  return 32'he9b5dba5;
      6'd4:  return 32'h3956c25b;
      6'd5:  return 32'h59f111f1;
      6'd6:  return 32'h923f82a4;
      6'd7:  return 32'hab1c5ed5;
      6'd8:  return 32'hd807aa98;
      6'd9:  return 32'h12835b01;
      6'd10: return 32'h243185be;
      6'd11: return 32'h550c7dc3;
      6'd12: return 32'h72be5d74;
      6'd13: return 32'h80deb1fe;
      6'd14: return 32'h9bdc06a7;
      6'd15: return 32'hc19bf174;
      6'd16: return 32'he49b69c1;
      6'd17: return 32'hefbe4786;
      6'd18: return 32'h0fc19dc6;
      6'd19: return 32'h240ca1cc;
      6'd20: return 32'h2de92c6f;
      6'd21: return 32'h4a7484aa;
      6'd22: return 32'h5cb0a9dc;
      6'd23: return 32'h76f988da;
      6'd24: return 32'h983e5152;
      6'd25: return 32'ha831c66d;
      6'd26: return 32'hb00327c8;
      6'd27: return 32'hbf597fc7;
      6'd28: return 32'hc6e00bf3;
      6'd29: return 32'hd5a79147;
      6'd30: return 32'h06ca6351;
      6'd31: return 32'h14292967;
      6'd32: return 32'h27b70a85;
      6'd33: return 32'h2e1b2138;
      6'd34: return 32'h4d2c6dfc;
      6'd35: return 32'h53380d13;
      6'd36: return 32'h650a7354;
      6'd37: return 32'h766a0abb;
      6'd38: return 32'h81c2c92e;
      6'd39: return 32'h92722c85;
      6'd40: return 32'ha2bfe8a1;
      6'd41: return 32'ha81a664b;
      6'd42: return 32'hc24b8b70;
      6'd43: return 32'hc76c51a3;
      6'd44: return 32'hd192e819;
      6'd45: return 32'hd6990624;
      6'd46: return 32'hf40e3585;
      6'd47: return 32'h106aa070;
      6'd48: return 32'h19a4c116;
      6'd49: return 32'h1e376c08;
      6'd50: return 32'h2748774c;
      6'd51: return 32'h34b0bcb5;
      6'd52: return 32'h391c0cb3;
      6'd53: return 32'h4ed8aa4a;
      6'd54: return 32'h5b9cca4f;
      6'd55: return 32'h682e6ff3;
      6'd56: return 32'h748f82ee;
      6'd57: return 32'h78a5636f;
      6'd58: return 32'h84c87814;
      6'd59: return 32'h8cc70208;
      6'd60: return 32'h90befffa;
      6'd61: return 32'ha4506ceb;
      6'd62: return 32'hbef9a3f7;
      default: return 32'hc67178f2;
    endcase
  endfunction

  // REGISTERS
  word_t      state [7];      // a to g, since h is summed ahead
  word_t      hash [8];       // H0 to H7
  word_t      schedule [16];  // W[t] to W[t+15]
  word_t      round_sum;      // h + K[t] + W[t]
  word_t      next_kw;        // K[t+1] + W[t+1]
  logic [5:0] round;
  logic       running;
  logic       finishing;
  logic       last;

  // MESSAGE WORDS
  word_t block_word [16];
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      block_word[i] = {block_data[32*i +: 8], block_data[32*i+8 +: 8], block_data[32*i+16 +: 8], block_data[32*i+24 +: 8]};
    end
  end

  // CHAINING VALUE
  // One word pair is added a cycle: H3 and H7 in round 61, H2 and H6 in round
  // 62, H1 and H5 in round 63, each as its working variable is final, and H0
  // and H4 while finishing. Two adders thus serve all eight words.
  logic [1:0] chain_index;
  word_t      chain_a;
  word_t      chain_e;
  logic       chain_step;
  assign chain_index = finishing ? 2'd0 : 2'd0 - round[1:0];
  assign chain_a = hash[chain_index] + state[0];
  assign chain_e = hash[4 + chain_index] + state[4];
  assign chain_step = running && round[5:2] == 4'hf && round[1:0] != 2'd0;

  word_t sum [8];
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      sum[i] = hash[i];
    end
    sum[0] = chain_a;
    sum[4] = chain_e;
    for (int i = 0; i < 8; i++) begin
      digest[255-32*i -: 32] = sum[i];
      midstate[255-32*i -: 32] = hash[i];
    end
  end

  logic finish_ok;
  logic start;
  assign finish_ok = finishing && (!last || digest_ready);
  assign block_ready = !running && (!finishing || finish_ok);
  assign start = block_valid && block_ready;
  assign digest_valid = finishing && last;
  assign busy = running || finishing;

  // The next block starts from the initial value after a chunk's last block,
  // from the new sum after any other block, and from the loaded midstate when idle.
  word_t base [7];
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      if (finishing && last) begin
        base[i] = INITIAL_HASH[255-32*i -: 32];
      end else if (finishing) begin
        base[i] = sum[i];
      end else begin
        base[i] = hash[i];
      end
    end
  end

  // FIRST ROUND SUM
  // H7 is final by then, so it is taken from the register.
  word_t       first_h;
  logic [63:0] first_stage;
  word_t       first_sum;
  assign first_h = finishing && last ? INITIAL_HASH[31:0] : hash[7];
  assign first_stage = csa(first_h, round_constant(6'd0), block_word[0]);
  assign first_sum = first_stage[31:0] + first_stage[63:32];

  // ROUND
  word_t       sigma_a;
  word_t       sigma_e;
  word_t       choose;
  word_t       majority;
  logic [63:0] a_stage1;
  logic [63:0] a_stage2;
  logic [63:0] a_stage3;
  logic [63:0] e_stage1;
  logic [63:0] e_stage2;
  word_t       next_a;
  word_t       next_e;
  assign sigma_a = big_sigma0(state[0]);
  assign sigma_e = big_sigma1(state[4]);
  assign choose = (state[4] & state[5]) ^ (~state[4] & state[6]);
  assign majority = (state[0] & state[1]) ^ (state[0] & state[2]) ^ (state[1] & state[2]);

  // The sigma terms enter last because their XOR trees arrive latest.
  assign a_stage1 = csa(round_sum, choose, majority);
  assign a_stage2 = csa(a_stage1[31:0], a_stage1[63:32], sigma_e);
  assign a_stage3 = csa(a_stage2[31:0], a_stage2[63:32], sigma_a);
  assign next_a = a_stage3[31:0] + a_stage3[63:32];
  assign e_stage1 = csa(round_sum, choose, state[3]);
  assign e_stage2 = csa(e_stage1[31:0], e_stage1[63:32], sigma_e);
  assign next_e = e_stage2[31:0] + e_stage2[63:32];

  // MESSAGE SCHEDULE AND NEXT ROUND SUM
  // K + W is summed two rounds ahead, which keeps the constant table out of
  // the round sum path.
  word_t next_word;
  assign next_word = small_sigma1(schedule[14]) + schedule[9] + small_sigma0(schedule[1]) + schedule[0];

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      finishing <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      finishing <= 1'b0;
    end else if (running && round == 6'd63) begin
      running <= 1'b0;
      finishing <= 1'b1;
    end else if (finish_ok) begin
      finishing <= 1'b0;
    end
  end

  // DATAPATH
  // Only the working variables hold while the digest waits. The schedule,
  // round sum and counter run on freely, because a start reloads them.
  always_ff @(posedge clk) begin
    if (start) begin
      state <= base;
      last <= block_last;
    end else if (running) begin
      state[0] <= next_a;
      state[1] <= state[0];
      state[2] <= state[1];
      state[3] <= state[2];
      state[4] <= next_e;
      state[5] <= state[4];
      state[6] <= state[5];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      schedule <= block_word;
      round_sum <= first_sum;
      next_kw <= round_constant(6'd1) + block_word[1];
      round <= '0;
    end else begin
      for (int i = 0; i < 15; i++) begin
        schedule[i] <= schedule[i+1];
      end
      schedule[15] <= next_word;
      round_sum <= state[6] + next_kw;
      next_kw <= round_constant(round + 6'd2) + schedule[2];
      round <= round + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (midstate_init || (finish_ok && last)) begin
      for (int i = 0; i < 8; i++) begin
        hash[i] <= INITIAL_HASH[255-32*i -: 32];
      end
    end else if (midstate_load) begin
      for (int i = 0; i < 8; i++) begin
        hash[i] <= midstate_value[255-32*i -: 32];
      end
    end else if (finish_ok) begin
      hash[0] <= chain_a;
      hash[4] <= chain_e;
    end else if (chain_step) begin
      hash[chain_index] <= chain_a;
      hash[4 + chain_index] <= chain_e;
    end
  end

endmodule
