// Checks that no SRAM enable is high within eight cycles of a BIST select change.
module sram_select_check (
  input logic clk,
  input logic rst,        // the bench's core reset
  input logic bist_sel,
  input logic fn_ce,
  input logic bist_ce
);

  localparam int QUIET = 8;

  logic       select_before;
  logic [3:0] since_enable;   // cycles since an enable was high, saturating
  logic [3:0] since_change;   // cycles since the select changed, saturating
  logic       reset_seen = 1'b0;

  // The select and the enables are random until reset has acted, so the
  // check starts with the first reset and its history starts quiet there.
  always_ff @(posedge clk) begin
    select_before <= bist_sel;
    reset_seen <= reset_seen || rst;
    if (rst && !reset_seen) begin
      $display("select_check armed in %m");
    end

    if (rst) begin
      since_enable <= 4'(QUIET);
    end else if (fn_ce || bist_ce) begin
      since_enable <= 4'd0;
    end else if (since_enable < 4'(QUIET)) begin
      since_enable <= since_enable + 4'd1;
    end

    if (rst) begin
      since_change <= 4'(QUIET);
    end else if (bist_sel != select_before) begin
      since_change <= 4'd0;
    end else if (since_change < 4'(QUIET)) begin
      since_change <= since_change + 4'd1;
    end
  end

  // The select tree is timed only in scan mode, so the SRAM must be idle around a change
  always_ff @(posedge clk) begin
    if (reset_seen && !rst && bist_sel != select_before) begin
      assert (since_enable >= 4'(QUIET) && !fn_ce && !bist_ce)
        else $error("SRAM enable within %0d cycles before a BIST select change", QUIET);
    end
    if (reset_seen && !rst && since_change < 4'(QUIET - 1)) begin
      assert (!fn_ce && !bist_ce)
        else $error("SRAM enable within %0d cycles after a BIST select change", QUIET);
    end
  end

endmodule
