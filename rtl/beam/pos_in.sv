// ============================================================================
// pos_in.sv : position input, frame tracking and row floor
// ============================================================================

module pos_in #(
  parameter int CREDITS = mbf_pkg::POS_CREDITS,
  parameter int READS   = mbf_pkg::REQ_CREDITS
) (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        pos_valid,
  output logic        pos_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] pos_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        vsync,
  input  logic [1:0]  beam,
  input  logic [10:0] height,
  input  logic [2:0]  grid_shift,
  input  logic [2:0]  emit_en,
  input  logic        credit_ok,
  output logic        keep,
  output logic        wake,
  input  logic        grid_written,
  input  logic        cell_ready,
  input  logic        front_hold,
  input  logic        line_looked,
  input  logic        phantom_exit,
  input  logic        sel_valid,
  input  logic        req_valid,
  input  logic [15:0] req_row,
  input  logic [8:0]  req_word,
  input  logic        rsp_upper,
  input  logic        rsp_lower,
  output logic        head_valid,
  output logic        head_advance,
  output logic [10:0] head_x,
  output logic [10:0] head_line,
  output logic        head_eol,
  output logic        head_phantom,
  output logic [2:0]  head_en,
  output logic [15:0] head_base,
  output logic [3:0]  head_row,
  output logic [4:0]  head_col,
  output logic [5:0]  head_fx,
  output logic [5:0]  head_fy,
  output logic        preload_go,
  output logic [3:0]  preload_row,
  output logic [25:0] row_floor,
  input  logic        order_clr,
  output logic        order_err,
  output logic        release_due,
  output logic        busy,
  output logic [2:0]  busy_emit
);

  localparam int HELD_PTR = $clog2(CREDITS);
  localparam int HELD_CNT = $clog2(CREDITS + 1);
  localparam int READ_PTR = (READS > 1) ? $clog2(READS) : 1;
  localparam int READ_CNT = $clog2(READS + 1);

  // Fields of a position that hold for its whole line
  typedef struct packed {
    logic [10:0] line;
    logic [2:0]  en;
    logic [15:0] base;
    logic [3:0]  row;
    logic [5:0]  fy;
    logic [3:0]  next_row;
  } line_t;

  typedef struct packed {
    logic [10:0] x;
    logic        eol;
    logic        phantom;
    line_t       info;
  } entry_t;

  // Floor of a position, with the word in 9 bits
  typedef struct packed {
    logic [15:0] row;
    logic [8:0]  word;
  } floor_t;

  // Rows wrap at 16 bits, so floors are ordered by the signed row difference
  function automatic logic floor_below(input floor_t a, input floor_t b);
    logic [15:0] step;
    step = a.row - b.row;
    return step[15] || ((step == 16'd0) && (a.word < b.word));
  endfunction

  // ---------------------------------------------------------------------------
  // Incoming position
  // ---------------------------------------------------------------------------

  logic [10:0] in_x;
  logic [10:0] in_line;
  logic        in_sol;
  logic        in_sof;
  logic        in_eol;
  logic        accept;
  logic        framed;
  logic        taken;
  logic        track;
  logic        order_bad;
  logic        below_bound;
  logic        line_on;
  logic [2:0]  in_en;
  logic [2:0]  sol_en;
  logic [2:0]  line_en;
  logic [2:0]  next_en;
  logic        next_held;
  logic        armed;
  logic        lost;
  logic [15:0] frame_base;
  logic [15:0] base_height;
  logic [15:0] in_base;
  logic [8:0]  in_sweep;
  logic [8:0]  grid_row_full;
  logic [5:0]  fy_shifted;
  logic [10:0] line_plus4;
  logic [8:0]  next_sweep;
  logic [8:0]  next_row_full;
  entry_t      in_entry;

  assign in_x    = pos_data[10:0];
  assign in_line = pos_data[21:11];
  assign in_sol  = pos_data[22];
  assign in_sof  = pos_data[23];
  assign in_eol  = (in_x == 11'd2047);

  // Enables of the offered position's line
  assign sol_en  = next_held ? next_en : emit_en;
  assign in_en   = in_sol ? sol_en : line_en;
  assign line_on = |in_en;

  // Only a line with an emitter on enters the pipeline and opens the root gate
  assign wake = pos_valid && line_on;

  // After an order error positions are dropped up to the next sof
  always_comb begin
    if (armed) begin
      framed = !lost || in_sof;
    end else begin
      framed = in_sof && vsync;
    end
  end

  assign accept    = pos_valid && pos_ready;
  assign taken     = accept && framed;
  assign order_bad = taken && below_bound;
  assign track     = taken && !below_bound;
  assign keep      = track && line_on;

  // Frame base of this position
  assign base_height = frame_base + {5'd0, height};

  always_comb begin
    if (in_sof && armed) begin
      in_base = base_height;
    end else if (in_sof) begin
      in_base = 16'd0;
    end else begin
      in_base = frame_base;
    end
  end

  // Grid cell row and vertical fraction
  assign in_sweep      = in_line[10:2];
  assign grid_row_full = in_sweep >> grid_shift;
  assign fy_shifted    = in_sweep[5:0] << (3'd6 - grid_shift);

  // Grid cell row of the beam's next line
  assign line_plus4    = in_line + 11'd4;
  assign next_sweep    = (line_plus4 < height) ? line_plus4[10:2] : 9'd0;
  assign next_row_full = next_sweep >> grid_shift;

  always_comb begin
    in_entry.x             = in_x;
    in_entry.eol           = in_eol;
    in_entry.phantom       = 1'b0;
    in_entry.info.line     = in_line;
    in_entry.info.en       = in_en;
    in_entry.info.base     = in_base;
    in_entry.info.row      = (grid_row_full > 9'd15) ? 4'd15 : grid_row_full[3:0];
    in_entry.info.fy       = fy_shifted;
    in_entry.info.next_row = (next_row_full > 9'd15) ? 4'd15 : next_row_full[3:0];
  end

  // ---------------------------------------------------------------------------
  // Tracker clock
  // ---------------------------------------------------------------------------

  // The registers that follow the port on the free clock change only with a
  // transfer, a restart, a line end, a grid write, an error clear or a flush,
  // so one gate opened by these clocks them all.
  logic track_clk;
  logic track_open;
  logic prefetch_want;
  logic inject;
  logic restart_wait;
  logic line_end_go;

  assign track_open = !rst_n || flush || accept || order_clr || inject || line_end_go || restart_wait || grid_written;

  clk_gate u_track_gate (
    .clk     (clk_free),
    .en      (track_open),
    .test_en (scan_en),
    .gclk    (track_clk)
  );

  // Restart and order loss
  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      lost  <= 1'b0;
    end else if (flush) begin
      armed <= 1'b0;
      lost  <= 1'b0;
    end else if (track && in_sof) begin
      armed <= 1'b1;
      lost  <= 1'b0;
    end else if (order_bad) begin
      lost  <= 1'b1;
    end
  end

  // Frame base
  logic frame_clk;

  clk_gate u_frame_gate (
    .clk     (track_clk),
    .en      (!rst_n || flush || (track && in_sof)),
    .test_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_base <= 16'd0;
    end else if (flush) begin
      frame_base <= 16'd0;
    end else begin
      frame_base <= in_base;
    end
  end

  // ---------------------------------------------------------------------------
  // Nominal floor and order check
  // ---------------------------------------------------------------------------

  logic [10:0] last_line;
  logic [8:0]  last_word;
  logic [15:0] last_base;
  logic        last_eol;
  logic [11:0] bound_rel;
  logic [11:0] in_rel;
  logic [11:0] end_rel;
  logic [10:0] line_from_one;
  logic [12:0] same_limit;
  logic [12:0] next_limit;
  logic [12:0] limit;
  logic        row_below;
  logic        row_equal;
  logic        word_below;
  floor_t      in_floor;
  floor_t      bound;
  logic [10:0] last_line_plus4;
  logic [1:0]  last_beam;

  // Bound row above the frame base: the position's own floor row, or after a
  // line end the first row of the beam's next line
  assign in_rel = (in_line == 11'd0) ? 12'd0 : {1'b0, in_line - 11'd1};

  assign in_floor.row  = in_base + {4'd0, in_rel};
  assign in_floor.word = (in_x[10:2] >= 9'd20) ? in_x[10:2] - 9'd20 : 9'd0;

  always_comb begin
    if (line_plus4 < height) begin
      end_rel = {1'b0, in_line} + 12'd3;
    end else if (in_line[1:0] == 2'd0) begin
      end_rel = {1'b0, height};
    end else begin
      end_rel = {1'b0, height} + {10'd0, in_line[1:0]} - 12'd1;
    end
  end

  // Line and base of the last line end, for the next line's prefetch
  logic line_end_clk;
  logic bound_clk;

  clk_gate u_line_end_gate (
    .clk     (track_clk),
    .en      (!rst_n || flush || (track && in_eol)),
    .test_en (scan_en),
    .gclk    (line_end_clk)
  );

  always_ff @(posedge line_end_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_line <= 11'd0;
      last_base <= 16'd0;
    end else if (flush) begin
      last_line <= 11'd0;
      last_base <= 16'd0;
    end else begin
      last_line <= in_line;
      last_base <= in_base;
    end
  end

  // Bound of the next position
  clk_gate u_bound_gate (
    .clk     (track_clk),
    .en      (!rst_n || flush || taken),
    .test_en (scan_en),
    .gclk    (bound_clk)
  );

  always_ff @(posedge bound_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_word <= 9'd0;
      last_eol  <= 1'b0;
      bound_rel <= 12'd0;
    end else if (flush) begin
      last_word <= 9'd0;
      last_eol  <= 1'b0;
      bound_rel <= 12'd0;
    end else if (track) begin
      last_word <= in_x[10:2];
      last_eol  <= in_eol;
      bound_rel <= in_eol ? end_rel : in_rel;
    end else begin
      // The bound moves to the beam's first line of the next frame, so the
      // floor lets the writer reach the frame at which the beam resumes.
      last_word <= 9'd0;
      last_eol  <= 1'b0;
      bound_rel <= (beam == 2'd0) ? {1'b0, height} : {1'b0, height} + {10'd0, beam} - 12'd1;
    end
  end

  // Lowest floor that the next position may have
  // After a line end it is the next line's floor, which the floor takes once
  // the line has drained.
  assign bound.row  = frame_base + {4'd0, bound_rel};
  assign bound.word = (!last_eol && (last_word >= 9'd20)) ? last_word - 9'd20 : 9'd0;

  // Order check
  // The port's line meets limits taken from registers, so no adder lies
  // between the port and the position's acceptance. Line 0 reads from row 0
  // like line 1.
  assign line_from_one = (in_line == 11'd0) ? 11'd1 : in_line;
  assign same_limit    = {1'b0, bound_rel} + 13'd1;
  assign next_limit    = same_limit - {2'd0, height};
  assign limit         = in_sof ? next_limit : same_limit;
  assign row_below     = $signed({2'd0, line_from_one}) < $signed(limit);
  assign row_equal     = ({2'd0, line_from_one} == limit);
  assign word_below    = !last_eol && (last_word > 9'd20) && (in_x[10:2] < last_word);
  assign below_bound   = armed && (row_below || (row_equal && word_below));

  // First row read by the beam's next line
  assign last_line_plus4 = last_line + 11'd4;
  assign last_beam       = last_line[1:0];

  // Sticky order error, set wins over clear
  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      order_err <= 1'b0;
    end else if (order_bad) begin
      order_err <= 1'b1;
    end else if (order_clr) begin
      order_err <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Prefetch of the next line's first position
  // ---------------------------------------------------------------------------

  entry_t      phantom_entry;
  logic [10:0] prefetch_line;
  logic [15:0] prefetch_base;
  logic        restart_primed;
  logic        restart_go;
  logic        skip_end;
  logic        skip_go;
  logic        phantom_valid;
  logic [8:0]  prefetch_sweep;
  logic [8:0]  prefetch_row_full;

  // A restart prefetches the beam's first line of frame 0
  assign restart_wait = restart_primed && vsync && !armed;
  assign restart_go   = restart_wait && !flush;

  // A line end that skipped the pipeline prefetches once no earlier prefetch
  // can still be waiting for its lookup, because both would share one floor.
  assign skip_go     = skip_end && !phantom_valid;
  assign line_end_go = (line_looked || skip_go) && last_eol && (next_en != 3'b000) && !taken && !flush;

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_want  <= 1'b0;
      restart_primed <= 1'b1;
      skip_end       <= 1'b0;
    end else if (flush) begin
      prefetch_want  <= 1'b0;
      restart_primed <= 1'b1;
      skip_end       <= 1'b0;
    end else begin
      if (taken || inject) begin
        prefetch_want <= 1'b0;
      end else if (line_end_go || (restart_go && (emit_en != 3'b000))) begin
        prefetch_want <= 1'b1;
      end
      // A grid write before the first position repeats the restart
      // prefetch, because the write emptied the node cache that the first
      // position needs to meet its latency.
      if (track) begin
        restart_primed <= 1'b0;
      end else if (grid_written && !armed) begin
        restart_primed <= 1'b1;
      end else if (restart_go) begin
        restart_primed <= 1'b0;
      end
      if (track && in_eol && !line_on) begin
        skip_end <= 1'b1;
      end else if (taken || line_end_go) begin
        skip_end <= 1'b0;
      end
    end
  end

  // Line and frame base of the prefetch
  logic prefetch_clk;

  clk_gate u_prefetch_gate (
    .clk     (track_clk),
    .en      (!rst_n || restart_go || line_end_go),
    .test_en (scan_en),
    .gclk    (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_line <= 11'd0;
      prefetch_base <= 16'd0;
    end else if (restart_go) begin
      prefetch_line <= {9'd0, beam};
      prefetch_base <= 16'd0;
    end else if (last_line_plus4 < height) begin
      prefetch_line <= last_line_plus4;
      prefetch_base <= last_base;
    end else begin
      prefetch_line <= {9'd0, last_beam};
      prefetch_base <= last_base + {5'd0, height};
    end
  end

  assign prefetch_sweep    = prefetch_line[10:2];
  assign prefetch_row_full = prefetch_sweep >> grid_shift;

  always_comb begin
    phantom_entry               = '0;
    phantom_entry.phantom       = 1'b1;
    phantom_entry.info.line     = prefetch_line;
    phantom_entry.info.en       = next_en;
    phantom_entry.info.base     = prefetch_base;
    phantom_entry.info.row      = (prefetch_row_full > 9'd15) ? 4'd15 : prefetch_row_full[3:0];
    phantom_entry.info.fy       = prefetch_sweep[5:0] << (3'd6 - grid_shift);
  end

  // ---------------------------------------------------------------------------
  // Emitter enables
  // ---------------------------------------------------------------------------

  // The enables of a line are taken when the line before it ends, or at the
  // restart prefetch, and that line's prefetch stages its words with them.
  // A line start with none taken, after a cancelled prefetch or an order
  // error, samples the port.
  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_en   <= 3'b000;
      next_held <= 1'b0;
      line_en   <= 3'b000;
    end else if (flush) begin
      next_held <= 1'b0;
    end else begin
      if (track && in_eol) begin
        next_en   <= emit_en;
        next_held <= 1'b1;
      end else if ((track && in_sol) || order_bad) begin
        next_held <= 1'b0;
      end else if (restart_go) begin
        next_en   <= emit_en;
        next_held <= 1'b1;
      end
      if (track && in_sol) begin
        line_en <= sol_en;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Boundary register with skid entry
  // ---------------------------------------------------------------------------

  // pos_ready assumes the head does not move, so it stays off the lookup's
  // hold and is low for one more cycle after the skid drains.

  logic   skid_valid;
  entry_t skid;
  entry_t head;
  entry_t      head_next;
  logic [10:0] head_pos_x;
  logic        head_pos_eol;
  logic        head_pos_phantom;
  line_t       head_info;
  logic   head_free;
  logic   head_valid_next;
  logic   skid_valid_next;
  logic   head_fresh;

  assign head_advance = head_valid && cell_ready && !front_hold;
  assign head_free    = !head_valid || head_advance;
  assign inject       = prefetch_want && head_free && !skid_valid && !taken && !flush;

  always_comb begin
    if (head_free) begin
      head_valid_next = skid_valid || keep || inject;
      skid_valid_next = skid_valid && keep;
    end else begin
      head_valid_next = 1'b1;
      skid_valid_next = skid_valid || keep;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      pos_ready  <= 1'b0;
    end else if (flush) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      pos_ready  <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      pos_ready  <= credit_ok && !(skid_valid || (head_valid && keep));
    end
  end

  // Head and skid gates
  logic head_load;
  logic skid_load;
  logic head_clk;
  logic skid_clk;

  assign head_load = (head_free && (skid_valid || keep)) || inject;
  assign skid_load = keep && !(head_free && !skid_valid);

  clk_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  clk_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_comb begin
    if (head_free && skid_valid) begin
      head_next = skid;
    end else if (head_free && keep) begin
      head_next = in_entry;
    end else begin
      head_next = phantom_entry;
    end
  end

  // The line fields load with every position. A gate opened only on a change would put a compare of the
  // position port's fields into a gate enable in the same cycle, which misses the clock.
  always_ff @(posedge head_clk) begin
    head_pos_x       <= head_next.x;
    head_pos_eol     <= head_next.eol;
    head_pos_phantom <= head_next.phantom;
    head_info        <= head_next.info;
  end

  // The first entry after a line with every emitter off, which includes the
  // first after a reset, and every prefetch until the next line starts. A
  // position right after a released prefetch keeps the words that the
  // prefetch staged. A released position may be followed by lines that never
  // reach the head, so the entry after it is marked again.
  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_fresh <= 1'b0;
    end else begin
      head_fresh <= (line_en == 3'b000) && (head_next.phantom || !head_fresh || !head_pos_phantom);
    end
  end

  assign head = {head_pos_x, head_pos_eol, head_pos_phantom, head_info};

  always_ff @(posedge skid_clk) begin
    skid <= in_entry;
  end

  assign release_due  = head_valid && head_fresh;

  assign head_x       = head.x;
  assign head_line    = head.info.line;
  assign head_eol     = head.eol;
  assign head_phantom = head.phantom;
  assign head_en      = head.info.en;
  assign head_base    = head.info.base;
  assign head_row     = head.info.row;
  assign head_col     = head.x[10:6];
  assign head_fx      = head.x[5:0];
  assign head_fy      = head.info.fy;
  assign preload_go   = head_advance && head.eol;
  assign preload_row  = restart_go ? 4'd0 : head.info.next_row;

  // ---------------------------------------------------------------------------
  // Positions before the select
  // ---------------------------------------------------------------------------

  // Floors of the positions in the pipeline that have not passed the select,
  // oldest first. The output FIFO's credit bounds their number.
  floor_t [CREDITS-1:0]  held;
  logic [HELD_PTR-1:0]   held_head;
  logic [HELD_PTR-1:0]   held_tail;
  logic [HELD_CNT-1:0]   held_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_head  <= '0;
      held_tail  <= '0;
      held_count <= '0;
    end else if (flush) begin
      held_head  <= '0;
      held_tail  <= '0;
      held_count <= '0;
    end else begin
      if (keep) begin
        held_tail <= (held_tail == HELD_PTR'(CREDITS - 1)) ? '0 : held_tail + 1'b1;
      end
      if (sel_valid) begin
        held_head <= (held_head == HELD_PTR'(CREDITS - 1)) ? '0 : held_head + 1'b1;
      end
      held_count <= held_count + HELD_CNT'(keep) - HELD_CNT'(sel_valid);
    end
  end

  // Both floor stores take a clock only when they are written, so the gates
  // of their entries stay still in the cycles between.
  logic held_clk;
  logic read_clk;

  clk_gate u_held_gate (
    .clk     (clk),
    .en      (keep),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  for (genvar k = 0; k < CREDITS; k++) begin : g_held
    logic entry_clk;

    clk_gate u_entry_gate (
      .clk     (held_clk),
      .en      (held_tail == HELD_PTR'(k)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held[k] <= in_floor;
    end
  end

  // Prefetches ahead of their lookup
  // Each holds the floor at the next line's first row until the cycle after
  // it leaves the lookup, when its last read is among the reads owed. It must
  // not wait for a position behind it, which may need rows eight or more
  // above that floor. Grid writes before the first position can repeat the
  // restart prefetch, so several may be in flight.
  logic [15:0] phantom_row;
  logic [2:0]  phantom_count;
  logic        phantom_exited;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phantom_count  <= 3'd0;
      phantom_exited <= 1'b0;
    end else if (flush) begin
      phantom_count  <= 3'd0;
      phantom_exited <= 1'b0;
    end else begin
      phantom_count  <= phantom_count + 3'(inject) - 3'(phantom_exited);
      phantom_exited <= phantom_exit;
    end
  end

  assign phantom_valid = (phantom_count != 3'd0);

  logic phantom_clk;

  clk_gate u_phantom_gate (
    .clk     (clk),
    .en      (inject),
    .test_en (scan_en),
    .gclk    (phantom_clk)
  );

  always_ff @(posedge phantom_clk) begin
    phantom_row <= prefetch_base + ((prefetch_line == 11'd0) ? 16'd0 : {5'd0, prefetch_line - 11'd1});
  end

  // ---------------------------------------------------------------------------
  // Reads outstanding
  // ---------------------------------------------------------------------------

  // Each read holds the floor at its own upper row and word until its lane
  // returns it. A read carries no older position's floor: after a jump of
  // several lines that floor would hold back the very rows that the read
  // waits for, and the beam would stop.
  floor_t [READS-1:0]  read_floor;
  logic [READS-1:0]    read_owed;
  floor_t              read_low;
  logic [READ_PTR-1:0] read_tail;
  logic [READ_CNT-1:0] upper_owed;
  logic [READ_CNT-1:0] lower_owed;
  logic [READ_CNT-1:0] oldest_gap;
  logic                read_issue;
  logic                upper_take;
  logic                lower_take;
  floor_t              pipe_floor;

  assign read_issue = req_valid && !flush;
  assign upper_take = rsp_upper && (upper_owed != '0) && !flush;
  assign lower_take = rsp_lower && (lower_owed != '0) && !flush;
  assign oldest_gap = (upper_owed > lower_owed) ? upper_owed : lower_owed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tail  <= '0;
      upper_owed <= '0;
      lower_owed <= '0;
    end else if (flush) begin
      read_tail  <= '0;
      upper_owed <= '0;
      lower_owed <= '0;
    end else begin
      if (read_issue) begin
        read_tail <= (read_tail == READ_PTR'(READS - 1)) ? '0 : read_tail + 1'b1;
      end
      upper_owed <= upper_owed + READ_CNT'(read_issue) - READ_CNT'(upper_take);
      lower_owed <= lower_owed + READ_CNT'(read_issue) - READ_CNT'(lower_take);
    end
  end

  clk_gate u_read_gate (
    .clk     (clk),
    .en      (read_issue),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  for (genvar k = 0; k < READS; k++) begin : g_read
    logic entry_clk;

    clk_gate u_entry_gate (
      .clk     (read_clk),
      .en      (read_tail == READ_PTR'(k)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      read_floor[k].row  <= req_row;
      read_floor[k].word <= req_word;
    end

    // Owed when it is one of the last oldest_gap reads issued. The age counts
    // modulo READS, which need not be a power of two.
    logic [READ_PTR-1:0] age;

    assign age          = (read_tail > READ_PTR'(k)) ? read_tail - READ_PTR'(k + 1)
                                                     : read_tail + READ_PTR'(READS - k - 1);
    assign read_owed[k] = (READ_CNT'(age) < oldest_gap);
  end

  // Lowest floor of the reads owed, by a tree of pairwise minima
  logic read_any;

  always_comb begin
    floor_t level_floor [READS];
    logic   level_any   [READS];
    for (int k = 0; k < READS; k++) begin
      level_floor[k] = read_floor[k];
      level_any[k]   = read_owed[k];
    end
    for (int width = 1; width < READS; width = 2 * width) begin
      for (int k = 0; k + width < READS; k = k + 2 * width) begin
        if (level_any[k + width] && (!level_any[k] || floor_below(level_floor[k + width], level_floor[k]))) begin
          level_floor[k] = level_floor[k + width];
        end
        level_any[k] = level_any[k] || level_any[k + width];
      end
    end
    read_any = level_any[0];
    read_low = level_floor[0];
  end

  // ---------------------------------------------------------------------------
  // Row floor
  // ---------------------------------------------------------------------------

  floor_t      first_floor;
  logic [15:0] phantom_step;
  floor_t      floor_target;
  logic [25:0] floor_value;
  logic        floor_move;
  logic        floor_clk;

  // Positions enter in order of their floors, so the oldest one before the
  // select holds the lowest, and with none the bound is the floor.
  assign first_floor  = (held_count != '0) ? held[held_head] : bound;
  assign phantom_step = first_floor.row - phantom_row;

  always_comb begin
    if (phantom_valid && !phantom_step[15]) begin
      pipe_floor.row  = phantom_row;
      pipe_floor.word = 9'd0;
    end else begin
      pipe_floor = first_floor;
    end
  end

  assign floor_target = (read_any && floor_below(read_low, pipe_floor)) ? read_low : pipe_floor;

  // The floor register is clocked only when its value moves
  assign floor_value = {floor_target.row, 1'b0, floor_target.word};
  assign floor_move  = !rst_n || flush || (row_floor != floor_value);

  clk_gate u_floor_gate (
    .clk     (clk_free),
    .en      (floor_move),
    .test_en (scan_en),
    .gclk    (floor_clk)
  );

  always_ff @(posedge floor_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_floor <= 26'd0;
    end else if (flush) begin
      row_floor <= 26'd0;
    end else begin
      row_floor <= floor_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------

  assign busy = head_valid || skid_valid || prefetch_want || restart_wait || phantom_valid || !pos_ready;

  for (genvar e = 0; e < 3; e++) begin : g_busy
    assign busy_emit[e] = head_valid && head.info.en[e];
  end

endmodule
