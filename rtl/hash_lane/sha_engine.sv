// One hash engine: walks a staged page chunk by chunk and feeds padded blocks to its core.
module sha_engine (
  input  logic              clk,
  input  logic              rst,
  input  logic              load_valid,
  input  logic [1:0]        load_beat,
  input  logic [255:0]      load_data,
  input  logic [47:0]       page_marks,       // mark k in 12k+11:12k
  input  logic [2:0]        page_mark_count,
  input  logic              page_close,
  input  logic [5:0]        page_ctx,
  output logic              read_valid,
  output logic [7:0]        read_addr,
  input  logic [127:0]      read_data,        // two cycles after read_valid
  output logic              desc_valid,
  input  logic              desc_ready,
  output logic [317:0]      desc_data,
  output logic              store_req,
  output logic [3:0][255:0] record,
  input  logic              store_done,
  output logic              busy
);

  localparam logic [11:0] PAGE_LAST_BYTE = 12'd4095;

  typedef struct packed {
    logic       valid;
    logic       pad;
    logic [5:0] first;   // first block byte written
    logic [6:0] stop;    // one past the last block byte written
    logic [3:0] rotate;  // block byte p takes word byte (p - rotate) mod 16
    logic       marker;
    logic       length;
  } piece_t;

  // PAGE STATE
  logic         running;
  logic         storing;
  logic [12:0]  position;       // next page byte to read
  logic [2:0]   mark_index;
  logic [11:0]  segment_end;    // last byte of the current segment
  logic         segment_mark;   // the segment ends at a mark
  logic [6:0]   fill;           // block bytes issued
  logic [14:0]  chunk_len;
  logic [39:0]  chunk_start;
  logic         chunk_ending;   // all data of the chunk issued, padding to follow
  logic         chunk_close;
  logic         pad_second;
  logic         block_full;
  logic         block_last;
  logic [511:0] block;
  logic [14:0]  desc_len;
  logic [39:0]  desc_start;
  logic         desc_close;

  piece_t       piece_a;
  piece_t       piece_b;
  piece_t       piece_c;
  piece_t       piece_d;
  logic [127:0] read_word;

  // CORE
  logic         core_busy;
  logic         block_valid;
  logic         block_ready;
  logic         block_take;
  logic [255:0] midstate;
  logic [255:0] digest;
  logic         midstate_load;
  logic         midstate_init;
  logic         pipe_empty;

  assign pipe_empty = !piece_a.valid && !piece_b.valid && !piece_c.valid && !piece_d.valid;
  assign block_valid = block_full && pipe_empty;
  assign block_take = block_valid && block_ready;
  assign midstate_load = load_valid && load_beat == 2'd0;
  assign midstate_init = load_valid && load_beat == 2'd3 && load_data[14:6] == '0;

  sha_core u_core (
    .clk            (clk),
    .rst            (rst),
    .midstate_load  (midstate_load),
    .midstate_init  (midstate_init),
    .midstate_value (load_data),
    .block_valid    (block_valid),
    .block_data     (block),
    .block_last     (block_last),
    .block_ready    (block_ready),
    .busy           (core_busy),
    .midstate       (midstate),
    .digest_valid   (desc_valid),
    .digest_ready   (desc_ready),
    .digest         (digest)
  );

  // DATA PIECE
  logic [4:0] avail;
  logic [6:0] room;
  logic [4:0] take;
  logic       same_word;
  logic       segment_done;
  logic       data_issue;
  logic       pad_issue;
  logic       pad_final;
  logic [6:0] fill_next;

  assign same_word = segment_end[11:4] == position[11:4];
  assign avail = same_word ? {1'b0, segment_end[3:0]} - {1'b0, position[3:0]} + 5'd1 : 5'd16 - {1'b0, position[3:0]};
  assign room = 7'd64 - fill;
  assign take = room < {2'b0, avail} ? room[4:0] : avail;
  assign segment_done = same_word && {2'b0, avail} <= room;
  assign fill_next = fill + {2'b0, take};

  assign data_issue = running && !block_full && !chunk_ending && !position[12] && position[11:0] <= segment_end;
  assign pad_issue = running && !block_full && chunk_ending;
  assign pad_final = fill <= 7'd55;

  // NEXT MARK
  logic [2:0]  mark_next;
  logic [11:0] mark_offset;
  assign mark_next = mark_index + 3'd1;
  assign mark_offset = page_marks[12*mark_next[1:0] +: 12];

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      storing <= 1'b0;
      block_full <= 1'b0;
      chunk_ending <= 1'b0;
      piece_a.valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      piece_a.valid <= data_issue || pad_issue;
      read_valid <= data_issue;

      if (load_valid && load_beat == 2'd3) begin
        running <= 1'b1;
        block_full <= 1'b0;
        chunk_ending <= 1'b0;
        pad_second <= 1'b0;
        chunk_close <= 1'b0;
        position <= '0;
        mark_index <= '0;
        segment_end <= page_mark_count == 3'd0 ? PAGE_LAST_BYTE : page_marks[11:0];
        segment_mark <= page_mark_count != 3'd0;
        fill <= {1'b0, load_data[5:0]};
        chunk_len <= load_data[14:0];
        chunk_start <= load_data[54:15];
      end

      if (data_issue) begin
        position <= position + {8'b0, take};
        fill <= fill_next;
        chunk_len <= chunk_len + {10'b0, take};
        block_full <= fill_next[6];
        block_last <= 1'b0;
        if (segment_done && segment_mark) begin
          chunk_ending <= 1'b1;
          chunk_close <= page_close && segment_end == PAGE_LAST_BYTE;
          mark_index <= mark_next;
          segment_end <= mark_next < page_mark_count ? mark_offset : PAGE_LAST_BYTE;
          segment_mark <= mark_next < page_mark_count;
        end else if (segment_done && page_close) begin
          chunk_ending <= 1'b1;
          chunk_close <= 1'b1;
        end
      end

      if (pad_issue) begin
        block_full <= 1'b1;
        block_last <= pad_final;
        chunk_ending <= !pad_final;
        pad_second <= !pad_final;
      end

      if (block_take) begin
        block_full <= 1'b0;
        fill <= '0;
        if (block_last) begin
          chunk_len <= '0;
          chunk_start <= chunk_start + {25'b0, chunk_len};
          pad_second <= 1'b0;
          chunk_close <= 1'b0;
        end
      end

      if (running && position[12] && !chunk_ending && !block_full && pipe_empty && !core_busy) begin
        running <= 1'b0;
        storing <= 1'b1;
      end

      if (store_done) begin
        storing <= 1'b0;
      end
    end
  end

  // DESCRIPTOR FIELDS
  always_ff @(posedge clk) begin
    if (block_take && block_last) begin
      desc_len <= chunk_len;
      desc_start <= chunk_start;
      desc_close <= chunk_close;
    end
  end

  assign desc_data = {desc_close, page_ctx, desc_start, desc_len, digest};

  // PIECE PIPELINE
  // A piece reaches the block write three cycles after its read, in step
  // with the data through the SRAM, the read register and the page select.
  always_ff @(posedge clk) begin
    read_addr <= position[11:4];
    piece_a.pad <= pad_issue;
    piece_a.first <= fill[5:0];
    piece_a.stop <= pad_issue ? 7'd64 : fill_next;
    piece_a.rotate <= fill[3:0] - position[3:0];
    piece_a.marker <= !pad_second;
    piece_a.length <= pad_final;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      piece_b.valid <= 1'b0;
      piece_c.valid <= 1'b0;
      piece_d.valid <= 1'b0;
    end else begin
      piece_b <= piece_a;
      piece_c <= piece_b;
      piece_d <= piece_c;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= read_data;
  end

  // BLOCK WRITE
  logic [127:0] rotated;
  logic [17:0]  bit_len;
  logic [63:0]  length_bytes;   // bytes 56 to 63 of a last block

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rotated[8*i +: 8] = read_word[8*((i - int'(piece_d.rotate)) & 15) +: 8];
    end
  end

  assign bit_len = {chunk_len, 3'b000};
  assign length_bytes = {bit_len[7:0], bit_len[15:8], 6'b0, bit_len[17:16], 40'b0};

  always_ff @(posedge clk) begin
    for (int p = 0; p < 64; p++) begin
      if (load_valid && load_beat == 2'd1 && p < 32) begin
        block[8*p +: 8] <= load_data[8*p +: 8];
      end else if (load_valid && load_beat == 2'd2 && p >= 32) begin
        block[8*p +: 8] <= load_data[8*(p-32) +: 8];
      end else if (piece_d.valid && p >= int'(piece_d.first) && p < int'(piece_d.stop)) begin
        if (!piece_d.pad) begin
          block[8*p +: 8] <= rotated[8*(p % 16) +: 8];
        end else if (piece_d.marker && p == int'(piece_d.first)) begin
          block[8*p +: 8] <= 8'h80;
        end else if (piece_d.length && p >= 56) begin
          block[8*p +: 8] <= length_bytes[8*(p-56) +: 8];
        end else begin
          block[8*p +: 8] <= 8'h00;
        end
      end
    end
  end

  // RECORD STORE
  assign store_req = storing;
  assign busy = running || storing;

  assign record = {{201'b0, chunk_start, chunk_len}, block, midstate};

endmodule
