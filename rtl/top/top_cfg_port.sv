// Register port on cfg_clk, which answers requests and hands each access to the core clock.
module top_cfg_port (
  input  logic        cfg_clk,
  input  logic        rst,
  input  logic        port_rst_n,   // falls with the pin, rises two edges after it
  input  logic        core_ready,   // falls with rst_n, rises once the core is out of reset
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [4:0]  cfg_wdata,    // bits above STATUS.CHUNK_LOST are never written
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cross_req,
  output logic        cross_we,
  output logic [11:0] cross_addr,
  output logic [4:0]  cross_wdata,
  input  logic        cross_done,
  input  logic [31:0] cross_rdata
);

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_WAIT,
    CFG_END
  } cfg_state_t;

  cfg_state_t  state;
  logic        req_q;
  logic        we_q;
  logic [11:0] addr_q;
  logic [4:0]  wdata_q;
  logic        done_sync;
  logic        ack_q;

  // PIN REGISTERS
  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cfg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    we_q <= cfg_we;
    addr_q <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // CROSSING
  sync_2ff u_done_sync (
    .clk (cfg_clk),
    .d   (cross_done),
    .q   (done_sync)
  );

  // The held access fields have no reset. A cfg_rst_n in mid-access then
  // leaves them stable while the core may still sample them.
  always_ff @(posedge cfg_clk) begin
    if (state == CFG_IDLE && req_q && !done_sync) begin
      cross_we <= we_q;
      cross_addr <= addr_q;
      cross_wdata <= wdata_q;
    end
  end

  // HANDSHAKE
  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      state <= CFG_IDLE;
      cross_req <= 1'b0;
      ack_q <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      ack_q <= 1'b0;
      case (state)
        CFG_IDLE: begin
          if (req_q && !done_sync) begin
            state <= CFG_WAIT;
            cross_req <= 1'b1;
          end
        end

        CFG_WAIT: begin
          if (done_sync && core_ready) begin
            state <= CFG_END;
            cross_req <= 1'b0;
            ack_q <= 1'b1;
            cfg_rdata <= cross_rdata;
          end
        end

        // rst_n cut an acknowledge at the pin before its edge, so the access
        // is served again once the core is out of reset.
        default: begin
          if (ack_q && !core_ready) begin
            state <= CFG_WAIT;
            cross_req <= 1'b1;
          end else if (!req_q) begin
            state <= CFG_IDLE;
          end
        end
      endcase
    end
  end

  assign cfg_ack = ack_q && port_rst_n && core_ready;

endmodule
