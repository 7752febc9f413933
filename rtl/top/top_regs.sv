// Register block in the core clock domain, served from the register port's crossing.
module top_regs
  import dedup_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   cross_req,
  input  logic                   cross_we,
  input  logic [11:0]            cross_addr,
  input  logic [4:0]             cross_wdata,
  output logic                   cross_done,
  output logic [31:0]            cross_rdata,
  output logic                   bist_request,
  input  logic                   bist_busy,
  input  logic                   bist_done,
  input  logic [21:0]            bist_result,
  input  logic [31:0]            bist_cycles,
  input  logic                   chunk_lost_set,
  input  logic                   page_dropped,
  input  logic [31:0]            page_count,
  input  logic [31:0]            malformed_count,
  input  logic [LANES-1:0][31:0] lane_pages,
  input  logic                   desc_sent
);

  localparam logic [31:0] ID_VALUE = 32'h4445_4450;
  localparam logic [31:0] ENGINE_COUNT = 32'(LANES * SHA_ENGINES);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BIST_RESULT = 12'h00C;
  localparam logic [11:0] ADDR_MALFORMED_COUNT = 12'h010;
  localparam logic [11:0] ADDR_PAGE_COUNT = 12'h014;
  localparam logic [11:0] ADDR_DESC_COUNT = 12'h018;
  localparam logic [11:0] ADDR_BIST_CYCLES = 12'h01C;
  localparam logic [11:0] ADDR_ENGINES = 12'h020;
  localparam logic [11:0] ADDR_LANE_PAGES = 12'h024;

  logic        req_sync;
  logic        serve;
  logic        write;
  logic        ingest_error;
  logic        chunk_lost;
  logic [31:0] desc_count;
  logic [31:0] status;
  logic [31:0] read_value;
  logic        unused_wdata;

  // CROSSING
  // The access fields come from the cfg_clk side unsynchronized. They are
  // held there from before cross_req rises until cross_done has been seen.
  sync_2ff u_req_sync (
    .clk (clk),
    .d   (cross_req),
    .q   (req_sync)
  );

  // The core reset drops an answer that the register port has not yet
  // acknowledged, and the port holds the request, so the access is served
  // again after the reset with the cleared registers.
  assign serve = req_sync && !cross_done && !rst;
  assign write = serve && cross_we;

  always_ff @(posedge clk) begin
    if (rst || !req_sync) begin
      cross_done <= 1'b0;
    end else if (serve) begin
      cross_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      cross_rdata <= cross_we ? '0 : read_value;
    end
  end

  // READ MUX
  assign status = {27'd0, chunk_lost, ingest_error, |bist_result, bist_done, bist_busy};

  always_comb begin
    case (cross_addr)
      ADDR_ID:                  read_value = ID_VALUE;
      ADDR_STATUS:              read_value = status;
      ADDR_BIST_RESULT:         read_value = {10'd0, bist_result};
      ADDR_MALFORMED_COUNT:     read_value = malformed_count;
      ADDR_PAGE_COUNT:          read_value = page_count;
      ADDR_DESC_COUNT:          read_value = desc_count;
      ADDR_BIST_CYCLES:         read_value = bist_cycles;
      ADDR_ENGINES:             read_value = ENGINE_COUNT;
      ADDR_LANE_PAGES:          read_value = lane_pages[0];
      ADDR_LANE_PAGES + 12'd4:  read_value = lane_pages[1];
      ADDR_LANE_PAGES + 12'd8:  read_value = lane_pages[2];
      ADDR_LANE_PAGES + 12'd12: read_value = lane_pages[3];
      default:                  read_value = '0;
    endcase
  end

  // CONTROL
  assign unused_wdata = ^cross_wdata[2:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_request <= 1'b0;
    end else begin
      bist_request <= write && cross_addr == ADDR_CONTROL && cross_wdata[0];
    end
  end

  // STATUS
  // A new event wins over a write-one-to-clear in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      ingest_error <= 1'b0;
      chunk_lost <= 1'b0;
    end else begin
      if (page_dropped) begin
        ingest_error <= 1'b1;
      end else if (write && cross_addr == ADDR_STATUS && cross_wdata[3]) begin
        ingest_error <= 1'b0;
      end
      if (chunk_lost_set) begin
        chunk_lost <= 1'b1;
      end else if (write && cross_addr == ADDR_STATUS && cross_wdata[4]) begin
        chunk_lost <= 1'b0;
      end
    end
  end

  // DESCRIPTOR COUNTER
  top_counter u_desc_count (
    .clk   (clk),
    .rst   (rst),
    .count (desc_sent),
    .value (desc_count)
  );

endmodule
