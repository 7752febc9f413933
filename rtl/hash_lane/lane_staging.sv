// Page staging: fills the four page buffers and keeps each page's marks and state.
module lane_staging (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 page_valid,
  input  logic [63:0]          page_data,
  input  logic [5:0]           page_ctx,
  input  logic                 page_first,
  input  logic                 page_last,
  input  logic                 page_close,
  input  logic                 page_bad,
  input  logic [4:0]           page_seq,
  input  logic                 mark_valid,
  input  logic [11:0]          mark_offset,
  input  logic                 mark_page_end,
  input  logic                 take_valid,
  input  logic [1:0]           take_buffer,
  input  logic                 release_valid,
  input  logic [1:0]           release_buffer,
  output logic [3:0]           write_valid,
  output logic [7:0]           write_addr,
  output logic [127:0]         write_data,
  output logic [3:0]           ready,
  output logic [3:0][5:0]      buffer_ctx,
  output logic [3:0][4:0]      buffer_seq,
  output logic [3:0]           buffer_close,
  output logic [3:0][47:0]     buffer_marks,
  output logic [3:0][2:0]      buffer_mark_count,
  output logic                 page_free
);

  typedef enum logic [2:0] {
    FREE,
    FILL,
    STAGED,
    DROP,
    HASH
  } buffer_state_t;

  buffer_state_t [3:0] state;
  logic [3:0]          marks_done;
  logic [1:0]          fill_buffer;
  logic [8:0]          beat_index;
  logic [63:0]         even_data;

  // FREE BUFFER
  logic [1:0] free_buffer;
  always_comb begin
    free_buffer = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (state[b] == FREE) begin
        free_buffer = 2'(b);
      end
    end
  end

  // WRITE PACKING
  logic [1:0] beat_buffer;
  logic [8:0] beat_number;
  assign beat_buffer = page_first ? free_buffer : fill_buffer;
  assign beat_number = page_first ? 9'd0 : beat_index;
  assign write_addr = beat_number[8:1];
  assign write_data = {page_data, even_data};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_valid[b] = page_valid && beat_number[0] && beat_buffer == 2'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (page_valid) begin
      beat_index <= beat_number + 9'd1;
      if (!beat_number[0]) begin
        even_data <= page_data;
      end
    end
  end

  // MARK ORDER
  // Marks of a page can still arrive while the next page fills, so the
  // buffers wait for their marks in arrival order.
  logic [3:0][1:0] mark_queue;
  logic [1:0]      mark_head;
  logic [1:0]      mark_tail;
  logic [1:0]      mark_buffer;
  assign mark_buffer = mark_queue[mark_head];

  always_ff @(posedge clk) begin
    if (page_valid && page_first) begin
      mark_queue[mark_tail] <= free_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_head <= '0;
      mark_tail <= '0;
    end else begin
      if (page_valid && page_first) begin
        mark_tail <= mark_tail + 2'd1;
      end
      if (mark_page_end) begin
        mark_head <= mark_head + 2'd1;
      end
    end
  end

  // BUFFER STATE
  logic drop_release;
  assign drop_release = mark_page_end && state[mark_buffer] == DROP;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 4; b++) begin
        state[b] <= FREE;
      end
    end else begin
      if (page_valid && page_first) begin
        state[free_buffer] <= FILL;
      end
      if (page_valid && page_last) begin
        state[beat_buffer] <= page_bad ? DROP : STAGED;
      end
      if (drop_release) begin
        state[mark_buffer] <= FREE;
      end
      if (take_valid) begin
        state[take_buffer] <= HASH;
      end
      if (release_valid) begin
        state[release_buffer] <= FREE;
      end
    end
  end

  // PAGE FIELDS
  always_ff @(posedge clk) begin
    if (page_valid && page_first) begin
      fill_buffer <= free_buffer;
      buffer_ctx[free_buffer] <= page_ctx;
      buffer_mark_count[free_buffer] <= '0;
      marks_done[free_buffer] <= 1'b0;
    end
    if (page_valid && page_last) begin
      buffer_seq[beat_buffer] <= page_seq;
      buffer_close[beat_buffer] <= page_close;
    end
    if (mark_valid && buffer_mark_count[mark_buffer] != 3'd4) begin
      buffer_mark_count[mark_buffer] <= buffer_mark_count[mark_buffer] + 3'd1;
    end
    // Constant slot indices: a part-select at a variable offset inside a
    // variable element was read differently by two of our tools.
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 4; k++) begin
        if (mark_valid && mark_buffer == 2'(b) && buffer_mark_count[b] == 3'(k)) begin
          buffer_marks[b][12*k +: 12] <= mark_offset;
        end
      end
    end
    if (mark_page_end) begin
      marks_done[mark_buffer] <= 1'b1;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ready[b] = state[b] == STAGED && marks_done[b];
    end
  end

  // CREDIT RETURN
  // A dropped page and a stored page can be released in the same cycle,
  // so releases are counted and returned one pulse at a time.
  logic [2:0] credits;
  logic [2:0] credits_due;
  assign credits_due = credits + 3'(drop_release) + 3'(release_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
      page_free <= 1'b0;
    end else begin
      page_free <= credits_due != '0;
      credits <= credits_due - 3'(credits_due != '0);
    end
  end

endmodule
