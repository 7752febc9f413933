// Descriptor queue shared by the engines, sent to the top in four 80-bit beats.
module lane_desc_queue #(
  parameter int ENGINES = 3,
  parameter int DEPTH = 5
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_enable,
  input  logic [ENGINES-1:0]        push_valid,
  input  logic [ENGINES-1:0][317:0] push_data,
  output logic [ENGINES-1:0]        push_ready,
  output logic [ENGINES-1:0]        pending,
  input  logic                      desc_grant,
  output logic                      desc_req,
  output logic                      desc_valid,
  output logic [79:0]               desc_data
);

  localparam int ENGINE_BITS = $clog2(ENGINES);
  localparam int SLOT_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]                  valid;
  logic [DEPTH-1:0][319:0]           entry;
  logic [DEPTH-1:0][ENGINE_BITS-1:0] owner;
  logic [SLOT_BITS-1:0]              write_slot;
  logic [SLOT_BITS-1:0]              read_slot;
  logic                              pop;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return slot == SLOT_BITS'(DEPTH - 1) ? '0 : slot + 1'b1;
  endfunction

  // HEAD SLOT
  logic head_valid;
  always_comb begin
    head_valid = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_slot == SLOT_BITS'(i)) begin
        head_valid = valid[i];
      end
    end
  end

  // PUSH GRANT
  // Engines are granted a slot one cycle ahead from registered state, so the
  // push decision never reaches back into the engines in the same cycle.
  logic                   push;
  logic [ENGINE_BITS-1:0] push_engine;
  logic                   waiting_found;
  logic [ENGINE_BITS-1:0] waiting_pick;
  logic                   room_next;

  lane_first_set #(
    .WIDTH (ENGINES)
  ) u_waiting_pick (
    .request (push_valid & ~push_ready),
    .found   (waiting_found),
    .index   (waiting_pick)
  );

  lane_first_set #(
    .WIDTH (ENGINES)
  ) u_push_pick (
    .request (push_ready),
    .found   (push),
    .index   (push_engine)
  );

  logic [SLOT_BITS-1:0] write_next;
  assign write_next = push ? next_slot(write_slot) : write_slot;

  always_comb begin
    room_next = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (write_next == SLOT_BITS'(i)) begin
        room_next = !valid[i] || (pop && read_slot == SLOT_BITS'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_ready <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        push_ready[e] <= waiting_found && room_next && waiting_pick == ENGINE_BITS'(e);
      end
    end
  end

  logic [317:0] push_word;
  always_comb begin
    push_word = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (push_ready[e]) begin
        push_word = push_data[e];
      end
    end
  end

  // Each slot has its own clock gate in place of a hold mux on every bit.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_slot == SLOT_BITS'(i)),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry[i] <= {2'b00, push_word};
      owner[i] <= push_engine;
    end
  end

  // SEND
  logic       idle;
  logic [1:0] beat_next;

  lane_transfer u_transfer (
    .clk       (clk),
    .rst       (rst),
    .ask       (idle && head_valid),
    .answer    (desc_grant),
    .idle      (idle),
    .request   (desc_req),
    .valid     (desc_valid),
    .last      (pop),
    .beat_next (beat_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      if (push) begin
        valid[write_slot] <= 1'b1;
        write_slot <= next_slot(write_slot);
      end
      if (pop) begin
        valid[read_slot] <= 1'b0;
        read_slot <= next_slot(read_slot);
      end
    end
  end

  // BEAT SELECT
  logic [SLOT_BITS-1:0] slot_next;
  assign slot_next = pop ? next_slot(read_slot) : read_slot;

  lane_word_mux #(
    .SOURCES (DEPTH),
    .WORDS   (4),
    .WIDTH   (80)
  ) u_beat_mux (
    .clk         (clk),
    .source_next (slot_next),
    .word_next   (beat_next),
    .words       (entry),
    .data        (desc_data)
  );

  // OWNERS IN THE QUEUE
  always_comb begin
    pending = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (valid[i]) begin
        pending[owner[i]] = 1'b1;
      end
    end
  end

endmodule
