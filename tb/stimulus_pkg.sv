// Random numbers, page contents and ingest page shapes for the testbench.
package stimulus_pkg;

  import sha256_pkg::*;
  import chunk_model_pkg::*;

  // Own generator, so that every simulator draws the same stimulus for a seed
  class prng;
    logic [31:0] state;

    function new(input int seed);
      state = 32'(seed) ^ 32'h2545F491;
      if (state == 32'd0) begin
        state = 32'h1;
      end
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(input int limit);
      return int'(next() % 32'(limit));
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction
  endclass

  // PAGE CONTENTS
  function automatic page_t random_page(prng source);
    page_t data;
    for (int i = 0; i < PAGE_BYTES; i++) begin
      data[i] = source.next() >> 24;
    end
    return data;
  endfunction

  function automatic page_t constant_page(input byte unsigned value);
    page_t data;
    for (int i = 0; i < PAGE_BYTES; i++) begin
      data[i] = value;
    end
    return data;
  endfunction

  function automatic page_t page_of(input byte_queue_t write_data, input int index);
    page_t data;
    for (int i = 0; i < PAGE_BYTES; i++) begin
      data[i] = write_data[index * PAGE_BYTES + i];
    end
    return data;
  endfunction

  // Random bytes whose content ends fall exactly after the listed write
  // offsets. Other content ends are removed by redrawing the byte, and a
  // listed end is made by solving its last two bytes against the gear table.
  // Forced ends at MAX_CHUNK stay where the rule puts them.
  function automatic byte_queue_t shaped_write(prng source, input int length, input int ends [$]);
    byte_queue_t data;
    logic [31:0] hash [$];
    logic [31:0] previous;
    logic [31:0] first;
    logic [31:0] second;
    bit          listed [int];
    int          chunk_length;
    int          start;
    bit          found;

    foreach (ends[n]) begin
      listed[ends[n]] = 1'b1;
    end

    for (int i = 0; i < length; i++) begin
      data.push_back(source.next() >> 24);
    end

    chunk_length = 0;
    for (int i = 0; i < length; i++) begin
      chunk_length++;
      if (listed.exists(i)) begin
        previous = (i >= 2) ? hash[i-2] : 32'd0;
        start = source.below(65536);
        found = 1'b0;
        for (int n = 0; n < 65536 && !found; n++) begin
          int pair;
          pair = (start + n) % 65536;
          first = roll(previous, 8'(pair >> 8));
          second = roll(first, 8'(pair));
          if (!chunk_ends(chunk_length - 1, first) && chunk_ends(chunk_length, second)) begin
            data[i-1] = 8'(pair >> 8);
            data[i] = 8'(pair);
            hash[i-1] = first;
            found = 1'b1;
          end
        end
        hash.push_back(second);
        if (!found) begin
          $display("shaped_write: no byte pair ends a chunk at offset %0d", i);
        end
        chunk_length = 0;
      end else begin
        previous = (i >= 1) ? hash[i-1] : 32'd0;
        while (chunk_length < MAX_CHUNK && chunk_ends(chunk_length, roll(previous, data[i]))) begin
          data[i] = source.next() >> 24;
        end
        hash.push_back(roll(previous, data[i]));
        if (chunk_ends(chunk_length, hash[i])) begin
          chunk_length = 0;
        end
      end
    end
    return data;
  endfunction

  // INGEST PAGE SHAPES
  // A good page has 512 beats of one context with tlast on the last. The
  // other shapes are malformed pages, as the ingest rules define them.
  class ingest_page;
    int          context_id;
    int          other_context;     // tid from switch_beat on
    int          switch_beat;       // -1 for no tid change
    int          last_beat;         // beat with tlast, -1 for none
    bit          close;             // tuser on the final beat
    logic [63:0] beats [$];

    function new(input int context_id, input bit close);
      this.context_id = context_id;
      this.other_context = context_id;
      this.switch_beat = -1;
      this.last_beat = -1;
      this.close = close;
    endfunction

    function void fill(input page_t data);
      beats.delete();
      for (int b = 0; b < PAGE_BEATS; b++) begin
        logic [63:0] beat;
        for (int j = 0; j < 8; j++) begin
          beat[8*j +: 8] = data[8*b + j];
        end
        beats.push_back(beat);
      end
      last_beat = PAGE_BEATS - 1;
    endfunction

    function void cut(input int count);
      while (beats.size() > count) begin
        void'(beats.pop_back());
      end
      last_beat = count - 1;
    endfunction
  endclass

  function automatic ingest_page good_page(input int context_id, input page_t data, input bit close);
    ingest_page page;
    page = new(context_id, close);
    page.fill(data);
    return page;
  endfunction

  // Shorter than a page, ended by tlast
  function automatic ingest_page short_page(prng source, input int context_id, input int count,
                                            input bit close);
    ingest_page page;
    page = good_page(context_id, random_page(source), close);
    page.cut(count);
    return page;
  endfunction

  // A page's worth of beats and more, tlast only on the very last
  function automatic ingest_page long_page(prng source, input int context_id, input int count);
    ingest_page page;
    ingest_page tail;
    page = good_page(context_id, random_page(source), 1'b0);
    tail = good_page(context_id, random_page(source), 1'b0);
    for (int b = PAGE_BEATS; b < count; b++) begin
      page.beats.push_back(tail.beats[b - PAGE_BEATS]);
    end
    page.last_beat = count - 1;
    return page;
  endfunction

  function automatic ingest_page switching_page(prng source, input int context_id, input int other,
                                                input int at_beat);
    ingest_page page;
    page = good_page(context_id, random_page(source), 1'b0);
    page.other_context = other;
    page.switch_beat = at_beat;
    return page;
  endfunction

endpackage
