// ============================================================================
// fetch_ctrl.sv : staging lookup, row-pair requests and delay line
// ============================================================================

module fetch_ctrl #(
  parameter int STAGE_WORDS = 4,
  parameter int WINDOW      = 3,
  parameter int IDX_BITS    = 2,
  parameter int CREDITS     = 4,
  parameter int AHEAD       = 4
) (
  input  logic                              clk,
  input  logic [2:0]                        clk_emit,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              flush,
  input  logic [10:0]                       last_row,
  // Offsets of the position
  input  logic                              in_valid,
  input  logic [10:0]                       in_x,
  input  logic [10:0]                       in_line,
  input  logic                              in_eol,
  input  logic                              in_phantom,
  input  logic [2:0]                        in_en,
  input  logic [15:0]                       in_base,
  input  logic [2:0][9:0]                   in_dx,
  input  logic [2:0][9:0]                   in_dy,
  output logic                              front_hold,
  // Staging lookup
  output logic [2:0]                        look_valid,
  output logic [2:0][15:0]                  look_row,
  output logic [2:0]                        look_same,
  output logic [2:0][8:0]                   look_word,
  output logic [2:0]                        look_second,
  output logic [2:0]                        look_other,
  output logic [2:0]                        look_guard,
  output logic [2:0][STAGE_WORDS-1:0]       in_use,
  input  logic [2:0][WINDOW-1:0]            have,
  input  logic [2:0][IDX_BITS-1:0]          have_first,
  input  logic [2:0][IDX_BITS-1:0]          have_second,
  input  logic [2:0]                        room_needed,
  input  logic [2:0][IDX_BITS-1:0]          room_needed_idx,
  input  logic [2:0]                        room_ahead,
  input  logic [2:0][IDX_BITS-1:0]          room_ahead_idx,
  input  logic [2:0]                        holds_any,
  output logic [2:0]                        clear_go,
  input  logic                              release_due,
  input  logic [2:0]                        release_en,
  output logic [2:0]                        release_go,
  // Staging allocation
  output logic [2:0]                        alloc_go,
  output logic [2:0][IDX_BITS-1:0]          alloc_idx,
  output logic [2:0][15:0]                  alloc_row,
  output logic [2:0]                        alloc_same,
  output logic [2:0][8:0]                   alloc_word,
  // Staging writes
  output logic [2:0]                        upper_go,
  output logic [2:0][IDX_BITS-1:0]          upper_idx,
  output logic [2:0][19:0]                  upper_colour,
  output logic [2:0]                        lower_go,
  output logic [2:0][IDX_BITS-1:0]          lower_idx,
  output logic [2:0][19:0]                  lower_colour,
  // Select
  output logic [2:0]                        sel_want,
  output logic [2:0][IDX_BITS-1:0]          sel_idx_a,
  output logic [2:0][IDX_BITS-1:0]          sel_idx_b,
  output logic [2:0]                        sel_half_a,
  output logic [2:0]                        sel_half_b,
  output logic [2:0]                        sel_swap,
  output logic [2:0][3:0]                   sel_wx,
  output logic [2:0][3:0]                   sel_wy,
  output logic [2:0]                        sel_load,
  input  logic [2:0]                        sel_ok,
  output logic                              sel_valid,
  output logic [2:0]                        sel_en,
  // Line buffer port
  output logic                              xb_req_valid,
  output logic [15:0]                       xb_req_row0,
  output logic [15:0]                       xb_req_row1,
  output logic [8:0]                        xb_req_word,
  input  logic                              xb_rsp0_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]                       xb_rsp0_data,
  input  logic                              xb_rsp1_valid,
  input  logic [63:0]                       xb_rsp1_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                              line_done,
  output logic                              line_looked,
  output logic                              phantom_exit,
  output logic                              busy,
  output logic [2:0]                        busy_emit
);

  localparam int DELAY     = 6;
  localparam int PTR_BITS  = (CREDITS > 1) ? $clog2(CREDITS) : 1;
  localparam int CNT_BITS  = $clog2(CREDITS + 1);

  // ---------------------------------------------------------------------------
  // Source row pair, word and fractions (t+4)
  // ---------------------------------------------------------------------------

  logic             s_valid;
  logic             s_eol;
  logic             s_phantom;
  logic [2:0]       s_en;
  logic             s_exit;
  logic             s_free;
  logic             load_s;
  logic             skid_valid;
  logic [10:0]      skid_x;
  logic [10:0]      skid_line;
  logic             skid_eol;
  logic             skid_phantom;
  logic [2:0]       skid_en;
  logic [15:0]      skid_base;
  logic [2:0][9:0]  skid_dx;
  logic [2:0][8:0]  skid_dy;
  logic             src_valid;
  logic             src_eol;
  logic             src_phantom;
  logic [2:0]       src_en;
  logic [2:0][9:0]  src_dx;
  logic [2:0][8:0]  src_dy;

  // Skid entry ahead of the source stage
  // The offset stages stop on the registered skid_valid rather than on the
  // lookup, so a position that moves while the source stage holds waits here.
  assign front_hold = skid_valid;
  assign s_free     = !s_valid || s_exit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (flush) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= (skid_valid || in_valid) && !s_free;
    end
  end

  logic clk_skid;

  clk_gate u_skid_gate (
    .clk     (clk),
    .en      ((in_valid && !skid_valid) || !rst_n),
    .test_en (scan_en),
    .gclk    (clk_skid)
  );

  always_ff @(posedge clk_skid) begin
    skid_x       <= in_x;
    skid_eol     <= in_eol;
    skid_phantom <= in_phantom;
    skid_en      <= in_en;
  end

  // Line and frame base of the skid entry, clocked only when they change
  logic clk_skid_line;

  clk_gate u_skid_line_gate (
    .clk     (clk),
    .en      ((in_valid && !skid_valid && ((in_line != skid_line) || (in_base != skid_base))) || !rst_n),
    .test_en (scan_en),
    .gclk    (clk_skid_line)
  );

  always_ff @(posedge clk_skid_line) begin
    skid_line <= in_line;
    skid_base <= in_base;
  end

  // Offsets of the skid entry on their emitter's branch
  for (genvar e = 0; e < 3; e++) begin : g_skid
    logic       clk_skid_lane;
    logic [9:0] dx;
    logic [8:0] dy;

    clk_gate u_skid_gate (
      .clk     (clk_emit[e]),
      .en      ((in_valid && !skid_valid && in_en[e]) || !rst_n),
      .test_en (scan_en),
      .gclk    (clk_skid_lane)
    );

    always_ff @(posedge clk_skid_lane) begin
      dx <= in_dx[e];
      dy <= {in_dy[e][9], in_dy[e][7:0]};
    end

    assign skid_dx[e] = dx;
    assign skid_dy[e] = dy;
  end

  // Source of the stage, the skid first
  always_comb begin
    src_valid = skid_valid || in_valid;
    if (skid_valid) begin
      src_eol     = skid_eol;
      src_phantom = skid_phantom;
      src_en      = skid_en;
      src_dx      = skid_dx;
      src_dy      = skid_dy;
    end else begin
      src_eol     = in_eol;
      src_phantom = in_phantom;
      src_en      = in_en;
      src_dx      = in_dx;
      for (int e = 0; e < 3; e++) begin
        src_dy[e] = {in_dy[e][9], in_dy[e][7:0]};
      end
    end
  end

  assign load_s = s_free && src_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else if (flush) begin
      s_valid <= 1'b0;
    end else if (s_free) begin
      s_valid <= src_valid;
    end
  end

  logic clk_source;

  clk_gate u_source_gate (
    .clk     (clk),
    .en      ((load_s && !flush) || !rst_n),
    .test_en (scan_en),
    .gclk    (clk_source)
  );

  always_ff @(posedge clk_source or negedge rst_n) begin
    if (!rst_n) begin
      s_eol     <= 1'b0;
      s_phantom <= 1'b0;
      s_en      <= 3'd0;
    end else begin
      s_eol     <= src_eol;
      s_phantom <= src_phantom;
      s_en      <= src_en;
    end
  end

  logic [2:0][15:0] s_row;
  logic [2:0]       s_same;
  logic [2:0][8:0]  s_word;
  logic [2:0]       s_second;
  logic [2:0]       s_half_a;
  logic [2:0]       s_half_b;
  logic [2:0][3:0]  s_wx;
  logic [2:0][3:0]  s_wy;

  // Row pairs of the line, shared by the emitters
  // With dy limited to one row either way, a position reads rows line - 1
  // and line when dy is negative, and rows line and line + 1 otherwise, so
  // each emitter keeps only the sign of its dy.
  logic [10:0]        src_line;
  logic [15:0]        src_base;
  logic signed [11:0] ry_low;
  logic [10:0]        ra_low;
  logic [10:0]        ra_high;
  logic [15:0]        row_low_next;
  logic [15:0]        row_high_next;
  logic               same_low_next;
  logic               same_high_next;
  logic [15:0]        row_low;
  logic [15:0]        row_high;
  logic               same_low;
  logic               same_high;
  logic               clk_rows;

  assign src_line       = skid_valid ? skid_line : in_line;
  assign src_base       = skid_valid ? skid_base : in_base;
  assign ry_low         = $signed({1'b0, src_line}) - 12'sd1;
  assign ra_low         = (ry_low < 0) ? 11'd0 : ((ry_low > $signed({1'b0, last_row})) ? last_row : ry_low[10:0]);
  assign ra_high        = (src_line > last_row) ? last_row : src_line;
  assign same_low_next  = (ry_low < 0) || (ry_low >= $signed({1'b0, last_row}));
  assign same_high_next = (src_line >= last_row);
  assign row_low_next   = src_base + {5'd0, ra_low};
  assign row_high_next  = src_base + {5'd0, ra_high};

  // Clocked only when a position brings other rows, at most once a line
  logic rows_move;

  assign rows_move = (row_low_next != row_low) || (row_high_next != row_high)
                  || (same_low_next != same_low) || (same_high_next != same_high);

  clk_gate u_rows_gate (
    .clk     (clk),
    .en      ((load_s && rows_move) || !rst_n),
    .test_en (scan_en),
    .gclk    (clk_rows)
  );

  always_ff @(posedge clk_rows or negedge rst_n) begin
    if (!rst_n) begin
      row_low   <= '0;
      row_high  <= '0;
      same_low  <= 1'b0;
      same_high <= 1'b0;
    end else begin
      row_low   <= row_low_next;
      row_high  <= row_high_next;
      same_low  <= same_low_next;
      same_high <= same_high_next;
    end
  end

  logic [2:0] s_low;
  logic [2:0] s_band;
  logic [2:0] s_toward;
  logic [2:0] flip;
  logic       line_known;
  logic       same_line;
  logic       just_left;

  // The skid's line registers hold the line of the last position that
  // arrived, so with the skid empty they tell whether the position at the
  // input stays on the line of the one before, without the row sums.
  assign same_line = line_known && !skid_valid && (in_line == skid_line) && (in_base == skid_base);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_known <= 1'b0;
      just_left  <= 1'b0;
    end else if (flush) begin
      line_known <= 1'b0;
      just_left  <= 1'b0;
    end else begin
      line_known <= line_known || load_s;
      just_left  <= s_exit;
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_source
    logic               from_skid;
    logic               from_in;
    logic [10:0]        lane_x;
    logic signed [15:0] xs;
    logic signed [11:0] px;
    logic signed [11:0] px_next;
    logic [9:0]         pa;
    logic [9:0]         pb;
    logic               band;
    logic               falling;
    logic               rising;
    logic               pair_low;
    logic               low_held;
    logic               band_held;
    logic               toward_held;
    logic [3:0]         fine_held;
    logic               clk_pair;
    logic [8:0]         word_held;
    logic               second_held;
    logic               half_a_held;
    logic               half_b_held;
    logic [3:0]         wx_held;
    logic [3:0]         wy_held;
    logic               clk_lane;

    // Each emitter takes the shared position fields only for its own
    // positions, so the arithmetic of an emitter that is off stays still.
    assign from_skid = skid_valid && skid_en[e];
    assign from_in   = !skid_valid && in_en[e];
    assign lane_x    = (skid_x & {11{from_skid}}) | (in_x & {11{from_in}});

    assign xs      = $signed({2'b00, lane_x, 3'b000}) + 16'($signed(src_dx[e]));
    assign px      = xs[15:4];
    assign px_next = px + 12'sd1;
    assign pa      = (px < 0) ? 10'd0 : ((px > 12'sd1023) ? 10'd1023 : px[9:0]);
    assign pb      = (px_next < 0) ? 10'd0 : ((px_next > 12'sd1023) ? 10'd1023 : px_next[9:0]);

    // Row switch band
    // With dy from 0 to 1/16 row the lower row of the pair has weight 0, so
    // the pair below serves the position as well, from its lower row. A
    // position in the band keeps the pair that its emitter reads, and the
    // emitter changes pair inside the band, in the free cycle between
    // positions, once the words of the pair that dy moves toward are staged
    // or requested.
    assign band     = !src_dy[e][8] && (src_dy[e][7:4] == 4'd0);
    assign falling  = band_held ? (src_dy[e][3:0] < fine_held) : !low_held;
    assign rising   = band_held ? (src_dy[e][3:0] > fine_held) : low_held;
    assign pair_low = band ? (low_held ^ flip[e]) : src_dy[e][8];

    clk_gate u_lane_gate (
      .clk     (clk_emit[e]),
      .en      ((load_s && src_en[e]) || !rst_n),
      .test_en (scan_en),
      .gclk    (clk_lane)
    );

    always_ff @(posedge clk_lane) begin
      word_held   <= pa[9:1];
      second_held <= (pb[9:1] != pa[9:1]);
      half_a_held <= pa[0];
      half_b_held <= pb[0];
      wx_held     <= xs[3:0];
      wy_held     <= src_dy[e][7:4];
      band_held   <= band;
      fine_held   <= src_dy[e][3:0];
    end

    // Pair of the emitter, and whether dy moves toward the other one
    clk_gate u_pair_gate (
      .clk     (clk_emit[e]),
      .en      ((load_s && src_en[e]) || flip[e] || !rst_n),
      .test_en (scan_en),
      .gclk    (clk_pair)
    );

    always_ff @(posedge clk_pair or negedge rst_n) begin
      if (!rst_n) begin
        low_held    <= 1'b0;
        toward_held <= 1'b0;
      end else if (load_s && src_en[e]) begin
        low_held    <= pair_low;
        toward_held <= band && same_line && (pair_low ? rising : falling);
      end else begin
        low_held    <= !low_held;
        toward_held <= 1'b0;
      end
    end

    assign s_low[e]    = low_held;
    assign s_band[e]   = band_held;
    assign s_toward[e] = toward_held;
    assign s_word[e]   = word_held;
    assign s_second[e] = second_held;
    assign s_half_a[e] = half_a_held;
    assign s_half_b[e] = half_b_held;
    assign s_wx[e]     = wx_held;
    assign s_wy[e]     = wy_held;
  end

  // Free cycle between positions
  // In the cycle after a position leaves the lookup, with the next one of the
  // line behind it, the lookup runs on the last position's words, which that
  // position's floor still holds in the delay line. An emitter there looks up
  // the other pair while dy moves toward it inside the band, or when the next
  // position enters the band. A prefetch holds its floor only until the cycle
  // after it leaves, so no free cycle follows it: a read of the lower pair
  // there would lie below the floor of a line that starts late.
  logic       free_cycle;
  logic [2:0] look_low;
  logic [2:0] free_look;

  assign free_cycle = just_left && !s_valid && in_valid && same_line && !s_eol && !s_phantom;

  for (genvar e = 0; e < 3; e++) begin : g_look
    logic next_band;

    assign next_band     = in_en[e] && !in_dy[e][9] && (in_dy[e][7:4] == 4'd0);
    assign free_look[e]  = free_cycle && s_en[e] && (s_toward[e] || (next_band && !s_band[e]));
    assign look_low[e]   = s_low[e] ^ free_look[e];
    assign s_row[e]      = look_low[e] ? row_low : row_high;
    assign s_same[e]     = look_low[e] ? same_low : same_high;
    assign look_valid[e] = s_en[e] && (s_valid || free_cycle);
    assign look_other[e] = free_look[e];
    assign look_guard[e] = s_band[e] || free_look[e];
  end

  assign look_row    = s_row;
  assign look_same   = s_same;
  assign look_word   = s_word;
  assign look_second = s_second;

  // ---------------------------------------------------------------------------
  // Lookup and request choice (t+5)
  // ---------------------------------------------------------------------------

  logic                credit_ok;
  logic                ahead_ok;
  logic                pick_needed;
  logic                back_hold;
  logic                found;
  logic [1:0]          pick_emit;
  logic [8:0]          pick_step;
  logic [2:0]          pick_cover;
  logic [2:0][8:0]     pick_offset;
  logic                issue;
  logic                lookup_ok;
  logic [2:0]          alloc_needed;
  logic [2:0][IDX_BITS-1:0] entry_a;
  logic [2:0][IDX_BITS-1:0] entry_b;

  always_comb begin
    logic       pair_same [3][3];
    logic [8:0] word_gap  [3][3];
    logic [8:0] offset    [3][WINDOW][3];
    logic       takes     [3][WINDOW][3];
    logic       candidate [3][WINDOW];

    for (int e = 0; e < 3; e++) begin
      for (int g = 0; g < 3; g++) begin
        pair_same[e][g] = (look_low[e] == look_low[g]);
        word_gap[e][g]  = s_word[e] - s_word[g];
      end
    end

    // Every emitter window that holds the word ahead of or at its position
    for (int e = 0; e < 3; e++) begin
      for (int k = 0; k < WINDOW; k++) begin
        for (int g = 0; g < 3; g++) begin
          logic lacks;
          logic needed;
          offset[e][k][g] = word_gap[e][g] + 9'(k);
          lacks  = 1'b1;
          for (int m = 0; m < WINDOW; m++) begin
            if ((offset[e][k][g] == 9'(m)) && have[g][m]) begin
              lacks = 1'b0;
            end
          end
          needed = s_valid && ((offset[e][k][g] == 9'd0) || ((offset[e][k][g] == 9'd1) && s_second[g]));
          takes[e][k][g] = look_valid[g] && pair_same[e][g] && lacks
                        && (offset[e][k][g] < (s_band[g] ? 9'd2 : 9'(WINDOW)))
                        && (needed ? room_needed[g] : room_ahead[g]);
        end
        candidate[e][k] = look_valid[e] && takes[e][k][e] && ({1'b0, s_word[e]} + 10'(k) <= 10'd511);
      end
    end

    // Words the position needs first, in emitter order, then words ahead
    found     = 1'b0;
    pick_emit = 2'd0;
    pick_step = 9'd0;
    for (int e = 0; e < 3; e++) begin
      if (!found && candidate[e][0]) begin
        found     = 1'b1;
        pick_emit = 2'(e);
        pick_step = 9'd0;
      end
      if (!found && s_second[e] && candidate[e][1]) begin
        found     = 1'b1;
        pick_emit = 2'(e);
        pick_step = 9'd1;
      end
    end
    pick_needed = found && s_valid;
    for (int k = 1; k < WINDOW; k++) begin
      for (int e = 0; e < 3; e++) begin
        if (!found && candidate[e][k]) begin
          found     = 1'b1;
          pick_emit = 2'(e);
          pick_step = 9'(k);
        end
      end
    end

    pick_cover  = 3'b000;
    pick_offset = '0;
    for (int e = 0; e < 3; e++) begin
      for (int k = 0; k < WINDOW; k++) begin
        if ((pick_emit == 2'(e)) && (pick_step == 9'(k))) begin
          for (int g = 0; g < 3; g++) begin
            pick_cover[g]  = takes[e][k][g];
            pick_offset[g] = offset[e][k][g];
          end
        end
      end
    end
  end

  // Words ahead keep to the first AHEAD credits and only needed words take the
  // rest, since reads ahead of need, spread over more credits, meet fewer
  // reads of the other beams to merge with and lengthen the line.
  assign issue = found && (pick_needed ? credit_ok : ahead_ok) && !flush;

  for (genvar g = 0; g < 3; g++) begin : g_alloc
    assign alloc_needed[g] = s_valid && ((pick_offset[g] == 9'd0) || ((pick_offset[g] == 9'd1) && s_second[g]));
    assign alloc_go[g]     = issue && pick_cover[g];
    assign alloc_idx[g]    = alloc_needed[g] ? room_needed_idx[g] : room_ahead_idx[g];
    assign clear_go[g]     = s_valid && !s_en[g] && holds_any[g] && !flush;
    assign flip[g]         = free_look[g] && s_toward[g] && (have[g][0] || (alloc_go[g] && (pick_offset[g] == 9'd0)))
                          && (!s_second[g] || have[g][1] || (alloc_go[g] && (pick_offset[g] == 9'd1)));
  end

  // A beam with every emitter off looks nothing up, so its entries would wait
  // for as long as it stays off and could meet a row number that has wrapped.
  // They are released while its first entry after that waits at the head,
  // where the gates of the entry's emitters are already open, once nothing is
  // in flight here.
  assign release_go = {3{release_due && !busy}} & release_en & holds_any;

  logic [15:0] pick_row;
  logic        pick_same;
  logic [8:0]  pick_word;

  assign pick_row  = s_row[pick_emit];
  assign pick_same = s_same[pick_emit];
  assign pick_word = s_word[pick_emit] + pick_step;

  // Each emitter's tags see the pick only while the emitter is on for the
  // position at the lookup, so the tags of an emitter that is off stay still.
  for (genvar e = 0; e < 3; e++) begin : g_pick
    assign alloc_row[e]  = pick_row & {16{s_en[e]}};
    assign alloc_same[e] = pick_same && s_en[e];
    assign alloc_word[e] = pick_word & {9{s_en[e]}};
  end

  // The position leaves once every needed word is staged or allocated now
  always_comb begin
    lookup_ok = 1'b1;
    for (int e = 0; e < 3; e++) begin
      logic first_ok;
      logic second_ok;
      first_ok  = have[e][0] || (alloc_go[e] && (pick_offset[e] == 9'd0));
      second_ok = !s_second[e] || have[e][1] || (alloc_go[e] && (pick_offset[e] == 9'd1));
      if (s_en[e] && !(first_ok && second_ok)) begin
        lookup_ok = 1'b0;
      end
      entry_a[e] = have[e][0] ? have_first[e] : alloc_idx[e];
      if (!s_second[e]) begin
        entry_b[e] = entry_a[e];
      end else if (have[e][1]) begin
        entry_b[e] = have_second[e];
      end else begin
        entry_b[e] = alloc_idx[e];
      end
    end
  end

  assign s_exit       = s_valid && lookup_ok && !back_hold && !flush;
  assign line_looked  = s_exit && s_eol;
  assign phantom_exit = s_exit && s_phantom;

  // Request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xb_req_valid <= 1'b0;
    end else begin
      xb_req_valid <= issue;
    end
  end

  logic clk_request;

  clk_gate u_request_gate (
    .clk     (clk),
    .en      (issue || !rst_n),
    .test_en (scan_en),
    .gclk    (clk_request)
  );

  always_ff @(posedge clk_request) begin
    xb_req_row0 <= pick_row;
    xb_req_row1 <= pick_same ? pick_row : pick_row + 16'd1;
    xb_req_word <= pick_word;
  end

  // ---------------------------------------------------------------------------
  // Delay line to the select (t+5 to t+10)
  // ---------------------------------------------------------------------------

  logic [DELAY-1:0] dl_valid;
  logic [DELAY-1:0] dl_eol;
  logic [DELAY-1:0] dl_phantom;
  logic [2:0]       dl_en [DELAY];
  logic             select_ok;
  logic             select_real;

  // A prefetch leaves the delay line at the select without a sample
  assign select_ok   = (&sel_ok);
  assign select_real = dl_valid[DELAY-1] && !dl_phantom[DELAY-1];
  assign back_hold   = dl_valid[DELAY-1] && !select_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_valid  <= '0;
      sel_valid <= 1'b0;
    end else if (flush) begin
      dl_valid  <= '0;
      sel_valid <= 1'b0;
    end else if (back_hold) begin
      sel_valid <= 1'b0;
    end else begin
      dl_valid  <= {dl_valid[DELAY-2:0], s_exit};
      sel_valid <= select_real;
    end
  end

  // Line end and prefetch marks, clocked only while one is in the line
  logic clk_marks;

  clk_gate u_marks_gate (
    .clk     (clk),
    .en      ((!flush && !back_hold && ((dl_eol != '0) || (dl_phantom != '0) || ((s_eol || s_phantom) && s_exit)))
              || !rst_n),
    .test_en (scan_en),
    .gclk    (clk_marks)
  );

  always_ff @(posedge clk_marks or negedge rst_n) begin
    if (!rst_n) begin
      dl_eol     <= '0;
      dl_phantom <= '0;
    end else begin
      dl_eol     <= {dl_eol[DELAY-2:0], s_eol && s_exit};
      dl_phantom <= {dl_phantom[DELAY-2:0], s_phantom && s_exit};
    end
  end

  // Enables of the delay line
  // They change only where a line's enables follow those of the line before,
  // so their gate opens only for a change.
  logic [2:0] dl_en_next [DELAY];
  logic [2:0] sel_en_next;
  logic       en_step;
  logic       en_move;
  logic       clk_delay_en;

  always_comb begin
    dl_en_next[0] = s_exit ? s_en : dl_en[0];
    for (int i = 1; i < DELAY; i++) begin
      dl_en_next[i] = dl_valid[i-1] ? dl_en[i-1] : dl_en[i];
    end
    sel_en_next = select_real ? dl_en[DELAY-1] : sel_en;
  end

  always_comb begin
    en_move = (sel_en_next != sel_en);
    for (int i = 0; i < DELAY; i++) begin
      if (dl_en_next[i] != dl_en[i]) begin
        en_move = 1'b1;
      end
    end
  end

  assign en_step = !flush && !back_hold && en_move;

  clk_gate u_delay_en_gate (
    .clk     (clk),
    .en      (en_step || !rst_n),
    .test_en (scan_en),
    .gclk    (clk_delay_en)
  );

  always_ff @(posedge clk_delay_en or negedge rst_n) begin
    if (!rst_n) begin
      sel_en <= 3'd0;
      for (int i = 0; i < DELAY; i++) begin
        dl_en[i] <= 3'd0;
      end
    end else begin
      sel_en <= sel_en_next;
      for (int i = 0; i < DELAY; i++) begin
        dl_en[i] <= dl_en_next[i];
      end
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_delay
    logic [IDX_BITS-1:0] idx_a  [DELAY];
    logic [IDX_BITS-1:0] idx_b  [DELAY];
    logic                half_a [DELAY];
    logic                half_b [DELAY];
    logic                swap   [DELAY];
    logic [3:0]          wx     [DELAY];
    logic [3:0]          wy     [DELAY];

    // One gate per stage, each stage loading from the one before
    for (genvar i = 0; i < DELAY; i++) begin : g_stage
      logic                step;
      logic                clk_step;
      logic [IDX_BITS-1:0] next_idx_a;
      logic [IDX_BITS-1:0] next_idx_b;
      logic                next_half_a;
      logic                next_half_b;
      logic                next_swap;
      logic [3:0]          next_wx;
      logic [3:0]          next_wy;
      logic [IDX_BITS-1:0] held_idx_a;
      logic [IDX_BITS-1:0] held_idx_b;
      logic                held_half_a;
      logic                held_half_b;
      logic                held_swap;
      logic [3:0]          held_wx;
      logic [3:0]          held_wy;

      if (i == 0) begin : g_first
        assign step        = !back_hold && s_exit && s_en[e];
        assign next_idx_a  = entry_a[e];
        assign next_idx_b  = entry_b[e];
        assign next_half_a = s_half_a[e];
        assign next_half_b = s_half_b[e];
        assign next_swap   = s_band[e] && s_low[e];
        assign next_wx     = s_wx[e];
        assign next_wy     = s_wy[e];
      end else begin : g_next
        assign step        = !back_hold && dl_valid[i-1] && dl_en[i-1][e];
        assign next_idx_a  = idx_a[i-1];
        assign next_idx_b  = idx_b[i-1];
        assign next_half_a = half_a[i-1];
        assign next_half_b = half_b[i-1];
        assign next_swap   = swap[i-1];
        assign next_wx     = wx[i-1];
        assign next_wy     = wy[i-1];
      end

      clk_gate u_step_gate (
        .clk     (clk_emit[e]),
        .en      (step || !rst_n),
        .test_en (scan_en),
        .gclk    (clk_step)
      );

      always_ff @(posedge clk_step) begin
        held_idx_a  <= next_idx_a;
        held_idx_b  <= next_idx_b;
        held_half_a <= next_half_a;
        held_half_b <= next_half_b;
        held_swap   <= next_swap;
        held_wx     <= next_wx;
        held_wy     <= next_wy;
      end

      assign idx_a[i]  = held_idx_a;
      assign idx_b[i]  = held_idx_b;
      assign half_a[i] = held_half_a;
      assign half_b[i] = held_half_b;
      assign swap[i]   = held_swap;
      assign wx[i]     = held_wx;
      assign wy[i]     = held_wy;
    end

    // Entries that positions in the delay line still read
    always_comb begin
      in_use[e] = '0;
      for (int i = 0; i < DELAY; i++) begin
        for (int j = 0; j < STAGE_WORDS; j++) begin
          if (dl_valid[i] && dl_en[i][e] && ((idx_a[i] == IDX_BITS'(j)) || (idx_b[i] == IDX_BITS'(j)))) begin
            in_use[e][j] = 1'b1;
          end
        end
      end
    end

    assign sel_want[e]   = select_real && dl_en[DELAY-1][e];
    assign sel_idx_a[e]  = idx_a[DELAY-1];
    assign sel_idx_b[e]  = idx_b[DELAY-1];
    assign sel_half_a[e] = half_a[DELAY-1];
    assign sel_half_b[e] = half_b[DELAY-1];
    assign sel_swap[e]   = swap[DELAY-1];
    assign sel_wx[e]     = wx[DELAY-1];
    assign sel_wy[e]     = wy[DELAY-1];
    assign sel_load[e]   = !back_hold && !flush && sel_want[e];
  end

  // ---------------------------------------------------------------------------
  // Outstanding requests and returns (t+10)
  // ---------------------------------------------------------------------------

  logic [2:0]                track_alloc [CREDITS];
  logic [CREDITS-1:0][2:0][IDX_BITS-1:0] track_idx;
  logic [CREDITS-1:0]        track_upper;
  logic [CREDITS-1:0]        track_lower;
  logic [PTR_BITS-1:0]       issue_ptr;
  logic [PTR_BITS-1:0]       upper_ptr;
  logic [PTR_BITS-1:0]       lower_ptr;
  logic [CNT_BITS-1:0]       upper_count;
  logic [CNT_BITS-1:0]       lower_count;
  logic [CNT_BITS-1:0]       upper_count_next;
  logic [CNT_BITS-1:0]       lower_count_next;
  logic                      upper_take;
  logic                      lower_take;
  logic                      ret_upper_valid;
  logic                      ret_lower_valid;
  logic [2:0]                ret_upper_alloc;
  logic [2:0]                ret_lower_alloc;

  // A return with no read outstanding on its lane is dropped
  assign upper_take = xb_rsp0_valid && track_upper[upper_ptr] && !flush;
  assign lower_take = xb_rsp1_valid && track_lower[lower_ptr] && !flush;

  assign upper_count_next = upper_count + CNT_BITS'(issue) - CNT_BITS'(upper_take);
  assign lower_count_next = lower_count + CNT_BITS'(issue) - CNT_BITS'(lower_take);
  assign credit_ok        = (upper_count < CNT_BITS'(CREDITS)) && (lower_count < CNT_BITS'(CREDITS));
  assign ahead_ok         = (upper_count < CNT_BITS'(AHEAD)) && (lower_count < CNT_BITS'(AHEAD));

  // Clocked for a request, a return or the cycle after one
  logic clk_track;

  clk_gate u_track_gate (
    .clk     (clk),
    .en      (issue || upper_take || lower_take || ret_upper_valid || ret_lower_valid || flush || !rst_n),
    .test_en (scan_en),
    .gclk    (clk_track)
  );

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      track_upper     <= '0;
      track_lower     <= '0;
      issue_ptr       <= '0;
      upper_ptr       <= '0;
      lower_ptr       <= '0;
      upper_count     <= '0;
      lower_count     <= '0;
      ret_upper_valid <= 1'b0;
      ret_lower_valid <= 1'b0;
    end else if (flush) begin
      track_upper     <= '0;
      track_lower     <= '0;
      issue_ptr       <= '0;
      upper_ptr       <= '0;
      lower_ptr       <= '0;
      upper_count     <= '0;
      lower_count     <= '0;
      ret_upper_valid <= 1'b0;
      ret_lower_valid <= 1'b0;
    end else begin
      upper_count     <= upper_count_next;
      lower_count     <= lower_count_next;
      ret_upper_valid <= upper_take;
      ret_lower_valid <= lower_take;
      if (issue) begin
        track_upper[issue_ptr] <= 1'b1;
        track_lower[issue_ptr] <= 1'b1;
        issue_ptr <= (issue_ptr == PTR_BITS'(CREDITS - 1)) ? '0 : issue_ptr + 1'b1;
      end
      if (upper_take) begin
        track_upper[upper_ptr] <= 1'b0;
        upper_ptr <= (upper_ptr == PTR_BITS'(CREDITS - 1)) ? '0 : upper_ptr + 1'b1;
      end
      if (lower_take) begin
        track_lower[lower_ptr] <= 1'b0;
        lower_ptr <= (lower_ptr == PTR_BITS'(CREDITS - 1)) ? '0 : lower_ptr + 1'b1;
      end
    end
  end

  // Entries written at the request
  always_ff @(posedge clk_request or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < CREDITS; i++) begin
        track_alloc[i] <= 3'd0;
      end
    end else begin
      track_alloc[issue_ptr] <= alloc_go;
    end
  end

  always_ff @(posedge clk_request) begin
    track_idx[issue_ptr] <= alloc_idx;
  end

  // Emitters of each return, one gate per lane
  logic clk_upper;
  logic clk_lower;

  clk_gate u_upper_gate (
    .clk     (clk),
    .en      (upper_take || !rst_n),
    .test_en (scan_en),
    .gclk    (clk_upper)
  );

  clk_gate u_lower_gate (
    .clk     (clk),
    .en      (lower_take || !rst_n),
    .test_en (scan_en),
    .gclk    (clk_lower)
  );

  always_ff @(posedge clk_upper or negedge rst_n) begin
    if (!rst_n) begin
      ret_upper_alloc <= 3'd0;
    end else begin
      ret_upper_alloc <= track_alloc[upper_ptr];
    end
  end

  always_ff @(posedge clk_lower or negedge rst_n) begin
    if (!rst_n) begin
      ret_lower_alloc <= 3'd0;
    end else begin
      ret_lower_alloc <= track_alloc[lower_ptr];
    end
  end

  assign upper_go = ret_upper_valid ? ret_upper_alloc : 3'b000;
  assign lower_go = ret_lower_valid ? ret_lower_alloc : 3'b000;

  // Returned words, each emitter taking its own colour on its own branch
  for (genvar e = 0; e < 3; e++) begin : g_return
    // Red is the top field of a pixel
    localparam int FIELD = 20 - 10 * e;

    logic                clk_upper_lane;
    logic                clk_lower_lane;
    logic [IDX_BITS-1:0] upper_entry;
    logic [IDX_BITS-1:0] lower_entry;
    logic [19:0]         upper_word;
    logic [19:0]         lower_word;
    logic [19:0]         upper_field;
    logic [19:0]         lower_field;

    // Fields held at zero unless the oldest read on the lane is the emitter's
    assign upper_field = {xb_rsp0_data[32 + FIELD +: 10], xb_rsp0_data[FIELD +: 10]} & {20{track_alloc[upper_ptr][e]}};
    assign lower_field = {xb_rsp1_data[32 + FIELD +: 10], xb_rsp1_data[FIELD +: 10]} & {20{track_alloc[lower_ptr][e]}};

    clk_gate u_upper_gate (
      .clk     (clk_emit[e]),
      .en      ((upper_take && track_alloc[upper_ptr][e]) || !rst_n),
      .test_en (scan_en),
      .gclk    (clk_upper_lane)
    );

    clk_gate u_lower_gate (
      .clk     (clk_emit[e]),
      .en      ((lower_take && track_alloc[lower_ptr][e]) || !rst_n),
      .test_en (scan_en),
      .gclk    (clk_lower_lane)
    );

    always_ff @(posedge clk_upper_lane) begin
      upper_entry <= track_idx[upper_ptr][e];
      upper_word  <= upper_field;
    end

    always_ff @(posedge clk_lower_lane) begin
      lower_entry <= track_idx[lower_ptr][e];
      lower_word  <= lower_field;
    end

    assign upper_idx[e]    = upper_entry;
    assign lower_idx[e]    = lower_entry;
    assign upper_colour[e] = upper_word;
    assign lower_colour[e] = lower_word;
  end

  // ---------------------------------------------------------------------------
  // Line end: last position staged and every older read returned
  // ---------------------------------------------------------------------------

  logic [CNT_BITS-1:0] older_upper;
  logic [CNT_BITS-1:0] older_lower;
  logic [3:0]          staged_ends;
  logic                end_staged;

  // Each lane returns in order, so the first returns after the mark are the older reads
  assign end_staged = !back_hold && dl_valid[DELAY-1] && dl_eol[DELAY-1] && !flush;
  assign line_done  = (staged_ends != 4'd0) && (older_upper == '0) && (older_lower == '0);

  // Clocked at a line end and for the returns and marks after it
  logic clk_line_end;

  clk_gate u_line_end_gate (
    .clk     (clk),
    .en      ((s_exit && s_eol) || upper_take || lower_take || end_staged || (staged_ends != 4'd0) || flush || !rst_n),
    .test_en (scan_en),
    .gclk    (clk_line_end)
  );

  always_ff @(posedge clk_line_end or negedge rst_n) begin
    if (!rst_n) begin
      older_upper <= '0;
      older_lower <= '0;
      staged_ends <= 4'd0;
    end else if (flush) begin
      older_upper <= '0;
      older_lower <= '0;
      staged_ends <= 4'd0;
    end else begin
      if (s_exit && s_eol) begin
        older_upper <= upper_count_next;
        older_lower <= lower_count_next;
      end else begin
        if (upper_take && (older_upper != '0)) begin
          older_upper <= older_upper - 1'b1;
        end
        if (lower_take && (older_lower != '0)) begin
          older_lower <= older_lower - 1'b1;
        end
      end
      staged_ends <= staged_ends + 4'(end_staged) - 4'(line_done);
    end
  end

  // ---------------------------------------------------------------------------
  // Activity for the clock gates
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      busy_emit[e] = flush || (s_valid && (s_en[e] || holds_any[e])) || (skid_valid && skid_en[e])
                  || (sel_valid && sel_en[e]) || (ret_upper_valid && ret_upper_alloc[e])
                  || (ret_lower_valid && ret_lower_alloc[e]);
      for (int i = 0; i < DELAY; i++) begin
        if (dl_valid[i] && dl_en[i][e]) begin
          busy_emit[e] = 1'b1;
        end
      end
      for (int i = 0; i < CREDITS; i++) begin
        if ((track_upper[i] || track_lower[i]) && track_alloc[i][e]) begin
          busy_emit[e] = 1'b1;
        end
      end
    end
  end

  assign busy = s_valid || skid_valid || (|dl_valid) || sel_valid || xb_req_valid || ret_upper_valid || ret_lower_valid
             || (upper_count != '0) || (lower_count != '0) || (staged_ends != 4'd0);

endmodule
