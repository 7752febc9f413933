// March C- controller that tests every SRAM of a level in parallel.
module mbist_march #(
  parameter int RAMS = 2,
  parameter int ADDR_BITS = 6,  // the SRAMs must hold 2**ADDR_BITS words
  parameter int DATA_BITS = 28,
  parameter int READ_LATENCY = 1
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start,
  output logic                      done,
  output logic [RAMS-1:0]           fail,
  output logic                      busy,
  output logic                      march_active,
  output logic                      bist_sel,
  output logic                      ram_ce,
  output logic                      ram_we,
  output logic [ADDR_BITS-1:0]      ram_addr,
  output logic [DATA_BITS-1:0]      ram_wdata,
  input  logic [RAMS*DATA_BITS-1:0] ram_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    SELECT_UP,
    MARCH,
    SETTLE,
    SELECT_DOWN
  } phase_t;

  phase_t                phase;
  logic [3:0]            wait_count;
  logic [3:0]            wait_last;
  logic [2:0]            element;
  logic                  step;
  logic [ADDR_BITS-1:0]  addr;
  logic                  pattern;           // write data, or the expected read data
  logic [READ_LATENCY:1] check;
  logic [READ_LATENCY:1] expect_one;

  logic                  op_write;
  logic                  op_value;
  logic                  last_step;
  logic                  down;
  logic                  addr_end;
  logic                  turn;
  logic                  wait_over;
  logic [RAMS-1:0]       mismatch;

  localparam int GROUP_BITS = 16;
  localparam int GROUPS = (DATA_BITS + GROUP_BITS - 1) / GROUP_BITS;

  logic [RAMS-1:0][GROUPS-1:0] group_mismatch;
  logic                        compare_valid;

  // MARCH C- ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign op_write = step || element == 3'd0;
  assign op_value = element[0] ^ ~op_write;
  assign last_step = step || element == 3'd0 || element == 3'd5;
  assign down = element == 3'd3 || element == 3'd4;
  assign addr_end = down ? addr == '0 : addr == '1;
  assign turn = element == 3'd2 || element == 3'd4;

  // IDLE WAITS
  // The SRAM controls leave through a register, so the waits around the March
  // are counted one cycle off to give exactly eight idle cycles at the pins.
  always_comb begin
    case (phase)
      SELECT_UP: wait_last = 4'd6;
      SETTLE:    wait_last = 4'd8;
      default:   wait_last = 4'd7;
    endcase
  end

  assign wait_over = wait_count == wait_last;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      done <= 1'b0;
      bist_sel <= 1'b0;
      ram_ce <= 1'b0;
    end else if (start) begin
      phase <= SELECT_UP;
      done <= 1'b0;
      bist_sel <= 1'b1;
      ram_ce <= 1'b0;
      wait_count <= '0;
      element <= '0;
      step <= 1'b0;
      addr <= '0;
    end else begin
      ram_ce <= phase == MARCH;
      ram_we <= op_write;
      ram_addr <= addr;
      pattern <= op_value;
      wait_count <= wait_count + 4'd1;

      case (phase)
        SELECT_UP: begin
          if (wait_over) begin
            phase <= MARCH;
          end
        end

        MARCH: begin
          wait_count <= '0;
          step <= !last_step;
          if (last_step && !addr_end) begin
            addr <= down ? addr - 1'b1 : addr + 1'b1;
          end
          if (last_step && addr_end) begin
            element <= element + 3'd1;
            if (!turn) begin
              addr <= down ? addr - 1'b1 : addr + 1'b1;
            end
            if (element == 3'd5) begin
              phase <= SETTLE;
            end
          end
        end

        SETTLE: begin
          if (wait_over) begin
            phase <= SELECT_DOWN;
            bist_sel <= 1'b0;
            wait_count <= '0;
          end
        end

        SELECT_DOWN: begin
          if (wait_over) begin
            phase <= IDLE;
            done <= 1'b1;
          end
        end

        default: begin
          wait_count <= '0;
        end
      endcase
    end
  end

  assign busy = phase != IDLE;
  assign march_active = ram_ce;
  assign ram_wdata = {DATA_BITS{pattern}};

  // READ COMPARE
  always_ff @(posedge clk) begin
    if (rst || start) begin
      check <= '0;
    end else begin
      check[1] <= ram_ce && !ram_we;
      for (int stage = 2; stage <= READ_LATENCY; stage++) begin
        check[stage] <= check[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    expect_one[1] <= pattern;
    for (int stage = 2; stage <= READ_LATENCY; stage++) begin
      expect_one[stage] <= expect_one[stage-1];
    end
  end

  // The compare takes two cycles, sixteen-bit groups and then their OR,
  // because a 256-bit word arrives late from an SRAM across the spine.
  for (genvar ram = 0; ram < RAMS; ram++) begin : g_compare
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int LOW = group * GROUP_BITS;
      localparam int WIDTH = (LOW + GROUP_BITS > DATA_BITS) ? DATA_BITS - LOW : GROUP_BITS;

      always_ff @(posedge clk) begin
        group_mismatch[ram][group] <= |(ram_rdata[ram*DATA_BITS + LOW +: WIDTH] ^ {WIDTH{expect_one[READ_LATENCY]}});
      end
    end

    assign mismatch[ram] = |group_mismatch[ram];
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= check[READ_LATENCY];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      fail <= '0;
    end else if (compare_valid) begin
      fail <= fail | mismatch;
    end
  end

endmodule
