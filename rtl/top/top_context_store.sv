// Context store with the four record SRAMs, the lane grant and store protocol, and their March controller.
module top_context_store
  import dedup_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [LANES-1:0]            grant_req,
  input  logic [LANES-1:0][5:0]       grant_ctx,
  input  logic [LANES-1:0][4:0]       grant_seq,
  output logic [LANES-1:0]            grant_busy,
  output logic [LANES-1:0]            ld_valid,
  output logic [LANES-1:0][255:0]     ld_data,
  input  logic [LANES-1:0]            st_req,
  input  logic [LANES-1:0][5:0]       st_ctx,
  input  logic [LANES-1:0]            st_close,
  output logic [LANES-1:0]            st_ack,
  input  logic [LANES-1:0]            st_valid,
  input  logic [LANES-1:0][255:0]     st_data,
  input  logic                        bist_start,
  input  logic                        bist_clear,
  output logic                        bist_done,
  output logic [3:0]                  bist_fail,
  output logic                        march_active,
  output logic                        any_granted,
  output logic                        any_open
);

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_LOOKUP,
    PORT_CHECK,
    PORT_LOAD,
    PORT_STORE,
    PORT_RELEASE
  } port_state_t;

  port_state_t             state;

  // REQUEST PINS
  logic [LANES-1:0][5:0]   grant_ctx_q;
  logic [LANES-1:0][4:0]   grant_seq_q;
  logic [LANES-1:0][5:0]   st_ctx_q;
  logic [LANES-1:0]        st_close_q;
  logic [LANES-1:0]        grant_pending;
  logic [LANES-1:0]        store_pending;
  logic [LANES-1:0]        grant_answer;
  logic [LANES-1:0]        store_answer;

  // ARBITRATION
  logic [1:0]              last_grant_lane;
  logic [1:0]              last_store_lane;
  logic                    grant_found;
  logic [1:0]              grant_lane;
  logic                    store_found;
  logic [1:0]              store_lane;

  // CONTEXT STATE
  logic [CONTEXTS-1:0]     granted;
  logic [CONTEXTS-1:0]     valid;
  logic [CONTEXTS-1:0]     chunk_open;    // the stored record holds bytes of an open chunk
  logic [4:0]              next_grant [CONTEXTS];

  // SRAM PORT
  logic [5:0]              port_ctx;
  logic [1:0]              port_lane;
  logic [4:0]              check_seq;
  logic                    found_granted;
  logic [4:0]              found_seq;
  logic                    grant_ok;
  logic                    granting;      // first load cycle of a granted request
  logic                    releasing;     // the cycle after a store's last word
  logic                    load_zero;
  logic [3:0]              read_word;     // one-hot, SRAM read this cycle
  logic [3:0]              read_data;     // one-hot, its data is on rdata
  logic [LANES-1:0]        load_valid;
  logic [255:0]            load_data;
  logic [LANES-1:0]        store_owner;
  logic                    store_close;
  logic [3:0]              store_word;    // one-hot, next word to write
  logic                    word_valid;
  logic [255:0]            word_data;
  logic                    store_last;
  logic                    store_write;
  logic                    store_open;    // the stored word 3 has a chunk length above zero

  // SRAMS AND BIST
  logic [3:0]              ram_ce;
  logic [3:0][255:0]       ram_rdata;
  logic                    march_busy;
  logic                    march_clk;
  logic                    bist_sel;
  logic                    bist_ce;
  logic                    bist_we;
  logic [5:0]              bist_addr;
  logic [255:0]            bist_wdata;

  // REQUEST PINS
  top_request_track u_grant_requests (
    .clk         (clk),
    .rst         (rst),
    .request_pin (grant_req),
    .answer      (grant_answer),
    .pending     (grant_pending)
  );

  top_request_track u_store_requests (
    .clk         (clk),
    .rst         (rst),
    .request_pin (st_req),
    .answer      (store_answer),
    .pending     (store_pending)
  );

  always_ff @(posedge clk) begin
    grant_ctx_q <= grant_ctx;
    grant_seq_q <= grant_seq;
    st_ctx_q <= st_ctx;
    st_close_q <= st_close;
  end

  // ARBITRATION
  // Stores go first, because each one ends a lane's page and frees its context.
  top_round_robin u_store_pick (
    .request (store_pending),
    .last    (last_store_lane),
    .found   (store_found),
    .winner  (store_lane)
  );

  top_round_robin u_grant_pick (
    .request (grant_pending),
    .last    (last_grant_lane),
    .found   (grant_found),
    .winner  (grant_lane)
  );

  always_comb begin
    store_answer = '0;
    grant_answer = '0;
    if (state == PORT_IDLE) begin
      if (store_found) begin
        store_answer[store_lane] = 1'b1;
      end else if (grant_found) begin
        grant_answer[grant_lane] = 1'b1;
      end
    end
  end

  // GRANT CHECK
  // The context's state is looked up a cycle before the decision, which
  // keeps the 64-way read apart from the write back.
  always_ff @(posedge clk) begin
    if (state == PORT_LOOKUP) begin
      found_granted <= granted[port_ctx];
      found_seq <= next_grant[port_ctx];
      load_zero <= !valid[port_ctx];
    end
  end

  assign grant_ok = !found_granted && found_seq == check_seq;

  // STORE WORDS
  top_lane_capture #(
    .WIDTH (256)
  ) u_store_capture (
    .clk        (clk),
    .rst        (rst),
    .owner      (store_owner),
    .lane_valid (st_valid),
    .lane_data  (st_data),
    .valid      (word_valid),
    .data       (word_data)
  );

  assign store_last = word_valid && store_word[3];
  assign store_write = word_valid && !store_close;

  always_ff @(posedge clk) begin
    if (store_last) begin
      store_open <= |word_data[REC_LEN_LSB +: REC_START_LSB - REC_LEN_LSB];
    end
  end

  // PORT SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PORT_IDLE;
      last_grant_lane <= 2'd3;
      last_store_lane <= 2'd3;
      read_word <= '0;
      store_owner <= '0;
      grant_busy <= '0;
      st_ack <= '0;
    end else begin
      grant_busy <= '0;
      st_ack <= '0;
      read_word <= {read_word[2:0], 1'b0};

      case (state)
        PORT_IDLE: begin
          port_ctx <= store_found ? st_ctx_q[store_lane] : grant_ctx_q[grant_lane];
          port_lane <= grant_lane;
          check_seq <= grant_seq_q[grant_lane];
          store_close <= st_close_q[store_lane];
          store_word <= 4'b0001;
          if (store_found) begin
            state <= PORT_STORE;
            last_store_lane <= store_lane;
            store_owner[store_lane] <= 1'b1;
            st_ack[store_lane] <= 1'b1;
          end else if (grant_found) begin
            state <= PORT_LOOKUP;
            last_grant_lane <= grant_lane;
          end
        end

        PORT_LOOKUP: begin
          state <= PORT_CHECK;
        end

        PORT_CHECK: begin
          if (grant_ok) begin
            state <= PORT_LOAD;
            read_word <= 4'b0001;
          end else begin
            state <= PORT_IDLE;
            grant_busy[port_lane] <= 1'b1;
          end
        end

        PORT_LOAD: begin
          if (read_word[3]) begin
            state <= PORT_IDLE;
          end
        end

        PORT_STORE: begin
          if (word_valid) begin
            store_word <= {store_word[2:0], 1'b0};
          end
          if (store_last) begin
            state <= PORT_RELEASE;
            store_owner <= '0;
          end
        end

        default: begin  // PORT_RELEASE
          state <= PORT_IDLE;
        end
      endcase
    end
  end

  // CONTEXT STATE
  // The updates wait a cycle for their own enable flops, because each one
  // fans out to every context.
  always_ff @(posedge clk) begin
    if (rst) begin
      granting <= 1'b0;
      releasing <= 1'b0;
    end else begin
      granting <= state == PORT_CHECK && grant_ok;
      releasing <= state == PORT_STORE && store_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      granted <= '0;
      valid <= '0;
      chunk_open <= '0;
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        next_grant[context_index] <= '0;
      end
    end else begin
      if (granting) begin
        granted[port_ctx] <= 1'b1;
        next_grant[port_ctx] <= check_seq + 5'd1;
      end
      if (releasing) begin
        granted[port_ctx] <= 1'b0;
        valid[port_ctx] <= !store_close;
        chunk_open[port_ctx] <= !store_close && store_open;
      end
      if (bist_clear) begin
        valid <= '0;
        chunk_open <= '0;
      end
    end
  end

  assign any_granted = |granted;
  assign any_open = |chunk_open;

  // LOAD BUS
  always_ff @(posedge clk) begin
    if (rst) begin
      read_data <= '0;
      load_valid <= '0;
    end else begin
      read_data <= read_word;
      for (int lane = 0; lane < LANES; lane++) begin
        load_valid[lane] <= |read_data && port_lane == 2'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    load_data <= '0;
    for (int word = 0; word < 4; word++) begin
      if (read_data[word] && !load_zero) begin
        load_data <= ram_rdata[word];
      end
    end
  end

  // Each lane has its own copy of the load bus at its pins, because the
  // lanes sit at the four corners and one register could not be near them all.
  // The copies load every cycle, because a lane takes ld_data only with ld_valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      ld_valid <= '0;
    end else begin
      ld_valid <= load_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_load
    always_ff @(posedge clk) begin
      ld_data[lane] <= load_data;
    end
  end

  // RECORD SRAMS
  // Word k of every record sits in SRAM k.
  for (genvar word = 0; word < 4; word++) begin : g_ram
    assign ram_ce[word] = read_word[word] || (store_write && store_word[word]);

    sram_64x256_wrap u_ram (
      .clk        (clk),
      .test_mode  (test_mode),
      .bist_sel   (bist_sel),
      .fn_ce      (ram_ce[word]),
      .fn_we      (state == PORT_STORE),
      .fn_addr    (port_ctx),
      .fn_wdata   (word_data),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata),
      .rdata      (ram_rdata[word])
    );
  end

  // MARCH CONTROLLER
  clock_gate u_march_gate (
    .clk         (clk),
    .enable      (rst || bist_start || march_busy),
    .test_enable (scan_en),
    .gated_clk   (march_clk)
  );

  mbist_march #(
    .RAMS         (4),
    .ADDR_BITS    (6),
    .DATA_BITS    (256),
    .READ_LATENCY (1)
  ) u_march (
    .clk          (march_clk),
    .rst          (rst),
    .start        (bist_start),
    .done         (bist_done),
    .fail         (bist_fail),
    .busy         (march_busy),
    .march_active (march_active),
    .bist_sel     (bist_sel),
    .ram_ce       (bist_ce),
    .ram_we       (bist_we),
    .ram_addr     (bist_addr),
    .ram_wdata    (bist_wdata),
    .ram_rdata    (ram_rdata)
  );

endmodule
