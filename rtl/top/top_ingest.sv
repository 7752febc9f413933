// Ingest port at the west pins, with page framing and a registered s_axis_tready.
module top_ingest (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst_n,     // falls with the pin, rises two edges after it
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [5:0]  s_axis_tid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  input  logic        credit_any,
  input  logic        bist_hold,
  output logic        stopped,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [5:0]  beat_ctx,
  output logic        beat_first,
  output logic        beat_last,
  output logic        beat_bad,
  output logic        beat_close
);

  logic        pin_valid;
  logic [63:0] pin_data;
  logic [5:0]  pin_tid;
  logic        pin_last;
  logic        pin_user;
  logic        pin_ready;      // s_axis_tready as the source saw it

  logic        accept;
  logic [8:0]  beat_count;
  logic [8:0]  count_next;
  logic [5:0]  page_tid;
  logic        tid_error;
  logic        first_in;
  logic        end_in;
  logic        tid_changed;
  logic        bad_in;

  logic        open;           // a page is admitted
  logic        open_next;
  logic        ready;          // drives s_axis_tready
  logic        released;       // the page's first beat may leave the hold register
  logic        page_started;
  logic [1:0]  idle_count;     // cycles since a last beat left, up to 2
  logic        hold_valid;
  logic        hold_take;
  logic        hold_whole_page;
  logic        grant_page;
  logic        withdraw;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    pin_valid <= s_axis_tvalid;
    pin_data <= s_axis_tdata;
    pin_tid <= s_axis_tid;
    pin_last <= s_axis_tlast;
    pin_user <= s_axis_tuser;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= ready;
    end
  end

  assign accept = pin_valid && pin_ready;

  // PAGE FRAMING
  assign first_in = beat_count == '0;
  assign end_in = pin_last || &beat_count;
  assign tid_changed = !first_in && pin_tid != page_tid;
  assign bad_in = tid_error || tid_changed || pin_last != &beat_count;

  assign count_next = !accept ? beat_count : end_in ? '0 : beat_count + 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      tid_error <= 1'b0;
      page_started <= 1'b0;
    end else begin
      beat_count <= count_next;
      if (accept) begin
        tid_error <= !end_in && (tid_error || tid_changed);
        page_started <= !end_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && first_in) begin
      page_tid <= pin_tid;
    end
  end

  // HOLD REGISTER
  // Only a page's first beat waits here, and only after a page that ended
  // early at tlast, so at most one beat is behind it. The register loads
  // whenever it is free, even without a beat, to keep its wide enable off
  // the pin_valid path.
  assign hold_take = !hold_valid || beat_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_bad <= 1'b0;
      beat_close <= 1'b0;
    end else begin
      hold_valid <= accept || !hold_take;
      if (hold_take) begin
        beat_first <= first_in;
        beat_last <= end_in;
        beat_bad <= end_in && bad_in;
        beat_close <= end_in && pin_user;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold_take) begin
      beat_data <= pin_data;
      beat_ctx <= first_in ? pin_tid : page_tid;
    end
  end

  assign beat_valid = hold_valid && (!beat_first || (released && idle_count == 2'd2));
  assign hold_whole_page = hold_valid && beat_first && beat_last;

  // PAGE GAP
  // A first beat leaves at least three cycles after the previous last beat,
  // which gives the chunker its two idle cycles between pages.
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_count <= 2'd2;
    end else if (beat_valid && beat_last) begin
      idle_count <= '0;
    end else if (idle_count != 2'd2) begin
      idle_count <= idle_count + 2'd1;
    end
  end

  // PAGE ADMISSION
  // A page is admitted at a boundary once a lane has a credit and no BIST is
  // pending. An admitted page that has not started yet is withdrawn for BIST.
  assign grant_page = !open && !released && !accept && credit_any && !bist_hold;
  assign withdraw = open && !page_started && !accept && bist_hold;

  always_comb begin
    if (open) begin
      open_next = !(accept && end_in) && !withdraw;
    end else begin
      open_next = grant_page && !hold_whole_page;
    end
  end

  // While the 512th beat may be on its way, tready stays low for a cycle, so
  // no beat of the next page gets in before the boundary has been seen.
  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      ready <= 1'b0;
      released <= 1'b0;
    end else begin
      open <= open_next;
      ready <= open_next && !(&count_next && ready);

      if (grant_page) begin
        released <= 1'b1;
      end else if ((beat_valid && beat_first) || withdraw) begin
        released <= 1'b0;
      end
    end
  end

  assign s_axis_tready = ready && port_rst_n;
  assign stopped = !open && !released;

  // HOLD REGISTER NEVER OVERRUN
  assert property (@(posedge clk) disable iff (rst) accept |-> hold_take);

endmodule
