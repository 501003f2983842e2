// ============================================================================
// mbf_inside_tb.sv : bench with SRAM faults and clock gate checks
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Fault and accesses of one SRAM macro
// ============================================================================

// Bound to every RM_IHPSG13_1P_512x64_c2_bm_bist, in the RTL and in the
// netlists alike. The macro is told by its instance path, which keeps the
// bank or partition name in both (g_bank[N] for bank N, u_beamN for the grid
// of beam N), and the storage is that of the kit's behavioural model.
module mbf_sram_fault (
  input logic        clock,
  input logic        men,
  input logic        wen,
  input logic        ren,
  input logic        bist_en,
  input logic        bist_men,
  input logic        bist_wen,
  input logic [8:0]  bist_addr,
  input logic [63:0] bist_din,
  input logic [63:0] dout
);

  localparam int MAX_FAULTS = 4;

  string path;
  int    index = -1;
  int    count = 0;
  string kind      [MAX_FAULTS];
  int    address   [MAX_FAULTS];
  int    bit_index [MAX_FAULTS];
  int    victim    [MAX_FAULTS];
  bit    armed = 1'b0;
  bit    coupled [MAX_FAULTS];

  function automatic int macro_index(input string path);
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[") return path[i + 7] - "0";
      if (path.substr(i, i + 5) == "u_beam") return 8 + (path[i + 6] - "0");
    end
    return -1;
  endfunction

  // Storage starts at known words that differ by macro and address, as a
  // powered-up SRAM holds. Left to the simulator, a netlist run would read
  // unknown words from a grid that is not loaded yet and carry them into
  // clock gate enables. A hash is used so that the bench's random sequence
  // is not disturbed. +sram_fill=SEED gives another set of words, and seed 0,
  // the default, gives the words of tests/power/sram_fill.sv.
  function automatic logic [63:0] start_word(input int macro, input int word_address, input int seed);
    logic [63:0] value;
    value = {32'(macro + 1), 32'(word_address)} + 64'h9E3779B97F4A7C15 * 64'(seed + 1);
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic void fill();
    string setting;
    int    seed;
    seed = 0;
    if ($value$plusargs("sram_fill=%s", setting) && setting != "on" && ($sscanf(setting, "%d", seed) != 1 || seed < 0))
      $fatal(1, "+sram_fill takes a seed in the second testbench, not %s", setting);
    for (int a = 0; a < 512; a++)
      i_SRAM_1P_behavioral_bm_bist.memory[a] = start_word(index, a, seed);
  endfunction

  // Faults of +faults=M:KIND:ADDRESS:BIT[:VICTIM],... that name this macro.
  // KIND is sa0 or sa1 (the bit reads 0 or 1), or cf1 (a write of 1 to the
  // bit at ADDRESS sets the same bit at VICTIM).
  initial begin : plant
    string list;
    string item;
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 7);
    index = macro_index(path);
    fill();
    if ($value$plusargs("faults=%s", list)) begin
      list = {list, ","};
      item = "";
      for (int i = 0; i < list.len(); i++) begin
        if (list[i] == ",") begin
          take_fault(item);
          item = "";
        end else begin
          item = {item, list[i] == ":" ? " " : string'(list[i])};
        end
      end
    end
  end

  function automatic void take_fault(input string item);
    int    macro;
    string name;
    int    a;
    int    b;
    int    v = -1;
    int    fields = 1;
    for (int i = 0; i < item.len(); i++) if (item[i] == " ") fields++;
    if (fields == 5) void'($sscanf(item, "%d %s %d %d %d", macro, name, a, b, v));
    else if (fields == 4) void'($sscanf(item, "%d %s %d %d", macro, name, a, b));
    else macro = -1;
    if (macro != index) return;
    if (count == MAX_FAULTS) begin
      $display("ERROR more than %0d faults in SRAM %0d", MAX_FAULTS, index);
      return;
    end
    kind[count]      = name;
    address[count]   = a;
    bit_index[count] = b;
    victim[count]    = v;
    coupled[count]   = 1'b0;
    count++;
    mbf_inside_tb.planted++;
    $display("fault %s at address %0d bit %0d%s in SRAM %0d, %s", name, a, b,
             v >= 0 ? $sformatf(" to address %0d", v) : "", index, path);
  endfunction

  // A fault is armed once its macro enters BIST, so that the traffic before
  // the run reads sound SRAMs.
  always @(posedge clock) begin
    if (bist_en) armed = 1'b1;
    for (int f = 0; f < count; f++)
      coupled[f] = kind[f] == "cf1" && bist_en && bist_men && bist_wen && bist_addr == 9'(address[f])
                   && bist_din[bit_index[f]];
  end

  // Functional accesses, taken at the edge and shown to the checks at the
  // falling edge
  bit access;
  bit read;
  bit write;
  bit any_access;

  always @(posedge clock) begin
    access     = men && !bist_en;
    read       = men && ren && !bist_en;
    write      = men && wen && !bist_en;
    any_access = bist_en ? bist_men : men;
  end

  // The model writes at the rising edge, so the faulty bit is set again at
  // each falling edge, before the next access reads it.
  always @(negedge clock) begin
    if (index >= 0) begin
      mbf_inside_tb.sram_access[index] = access;
      mbf_inside_tb.sram_read[index]   = read;
      mbf_inside_tb.sram_write[index]  = write;
      mbf_inside_tb.sram_any[index]    = any_access;
      mbf_inside_tb.sram_bist[index]   = bist_en;
      if (index >= 8 && read) mbf_inside_tb.grid_node_read(index - 8, dout);
    end
    if (armed) begin
      for (int f = 0; f < count; f++) begin
        if (kind[f] == "sa0" || kind[f] == "sa1")
          i_SRAM_1P_behavioral_bm_bist.memory[address[f]][bit_index[f]] = kind[f] == "sa1";
        if (coupled[f])
          i_SRAM_1P_behavioral_bm_bist.memory[victim[f]][bit_index[f]] = 1'b1;
      end
    end
  end

endmodule

// ============================================================================
// Clock gates
// ============================================================================

// Bound to every sg13g2_slgcp_1. The gates that the checks name are told by
// their instance names, which the netlists keep. Any other gate outside the
// partitions is one of the top's.
module mbf_gate_probe (
  input logic clock,
  input logic gate,
  input logic gated
);

  string path;
  int    beam = -1;
  bit    root = 1'b0;
  bit    dout = 1'b0;
  bit    settings = 1'b0;
  bit    window = 1'b0;
  int    emitter = -1;
  int    bank = -1;

  function automatic bit has(input int i, input string name);
    return i + name.len() <= path.len() && path.substr(i, i + name.len() - 1) == name;
  endfunction

  initial begin : place
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 15);
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (has(i, "u_beam")) beam = path[i + 6] - "0";
      if (has(i, "u_root_gate")) root = 1'b1;
      if (has(i, "u_dout_gate")) dout = 1'b1;
      if (has(i, "u_settings_gate")) settings = 1'b1;
      if (has(i, "u_clk.g_emit[") && has(i + 14, "].u_emit_gate")) emitter = path[i + 13] - "0";
      if (has(i, "g_emitter[") && has(i + 11, "].u_stage.u_window_gate")) begin
        window  = 1'b1;
        emitter = path[i + 10] - "0";
      end
      if (has(i, "u_writer.g_bank[") && has(i + 17, "].u_gate")) bank = path[i + 16] - "0";
    end
    mbf_inside_tb.all_gates++;
    if (beam > 3) beam = -1;
    if (emitter > 2 || beam < 0) emitter = -1;
    if (bank > 7 || beam >= 0) bank = -1;
    if (beam < 0 || emitter < 0) window = 1'b0;
    if (beam < 0) begin
      root = 1'b0;
      dout = 1'b0;
      settings = 1'b0;
      mbf_inside_tb.top_gates++;
    end
    if (settings) mbf_inside_tb.settings_gates++;
    if (emitter >= 0 && !window) mbf_inside_tb.emitter_gates++;
    if (window) mbf_inside_tb.window_gates++;
    if (bank >= 0) mbf_inside_tb.bank_gates++;
  end

  // The enable seen at the falling edge opens the gate for the next edge.
  always @(negedge clock) begin
    if (root) mbf_inside_tb.root_open[beam] = gate;
    if (dout) mbf_inside_tb.dout_open[beam] = gate;
  end

  // The window records are clocked only for a lookup inside the row switch
  // band, which no dy of an emitter reaches while every grid node read so far
  // lies on one side of the band.
  always @(negedge clock) begin
    if (window && gate === 1'b1 && mbf_inside_tb.bench.rst_n === 1'b1 && mbf_inside_tb.since_reset > 8
        && mbf_inside_tb.bench.dut.scan_en === 1'b0
        && !mbf_inside_tb.band_open[beam][emitter])
      mbf_inside_tb.bench.fail_once({"window gate ", path},
                                    $sformatf("%s enabled with no dy of emitter %0d of beam %0d able to reach the band",
                                              path, emitter, beam));
  end

  // Latch of the cell, with the chip's scan enable pin as its test enable.
  // It keeps an unknown enable of a netlist run as unknown.
  logic latched = 1'b0;
  bit   primed = 1'b0;

  always @(clock or gate) begin
    if (!clock) begin
      latched = gate;
      primed = 1'b1;
    end
  end

  // An edge passed with the enable low or unknown in functional mode
  always @(posedge gated) begin
    if (primed && latched === 1'b0 && mbf_inside_tb.bench.dut.scan_en === 1'b0) begin
      mbf_inside_tb.closed_edges++;
      mbf_inside_tb.bench.fail_once({"closed gate ", path},
                                    $sformatf("%s passed a clock edge with its enable low and scan off", path));
    end
    if (primed && latched !== 1'b0 && latched !== 1'b1) begin
      mbf_inside_tb.bench.fail_once({"unknown gate ", path},
                                    $sformatf("%s passed a clock edge with its enable unknown", path));
    end
  end

  // Edges passed, for the checks that count them
  always @(posedge gated) begin
    if (root) mbf_inside_tb.root_pass[beam] = 1'b1;
    if (emitter >= 0 && !window) mbf_inside_tb.emit_pass[beam][emitter] = 1'b1;
    if (beam < 0 && mbf_inside_tb.bench.idle_window) mbf_inside_tb.idle_edge(path);
    if (settings) mbf_inside_tb.settings_edge(beam);
    if (emitter >= 0 && !window) mbf_inside_tb.emitter_edge(beam, emitter);
    if (bank >= 0) mbf_inside_tb.bank_edge(bank);
  end

endmodule

// ============================================================================
// Work at the ports of a partition
// ============================================================================

// A view that flattens the partition has no mbf_beam, and the root gate check
// then takes the work of the whole design instead.
module mbf_beam_probe (
  input logic        clock,
  input logic [1:0]  beam,
  input logic        rst_n,
  input logic        pin_rst_n,
  input logic        pos_valid,
  input logic        pos_ready,
  input logic        smp_valid,
  input logic        smp_ready,
  input logic        xb_req_valid,
  input logic [15:0] xb_req_row0,
  input logic [8:0]  xb_req_word,
  input logic        xb_rsp0_valid,
  input logic        xb_rsp1_valid,
  input logic [25:0] row_floor,
  input logic        cfg_req,
  input logic        cfg_ack,
  input logic        cfg_err_clr,
  input logic        bist_hold,
  input logic        bist_en,
  input logic        bist_start,
  input logic        vsync
);

  // A partition restarts after a reset or a BIST run, and it waits for the
  // writer's restart with its root gate open.
  bit restart = 1'b1;

  // Reads outstanding, which a BIST run or a reset cancels
  int requests = 0;
  int returns0 = 0;
  int returns1 = 0;

  always @(negedge clock) begin
    if (!rst_n || bist_hold) restart = 1'b1;
    else if (vsync) restart = 1'b0;
    if (!rst_n || bist_hold) begin
      requests = 0;
      returns0 = 0;
      returns1 = 0;
    end else begin
      requests += int'(xb_req_valid);
      returns0 += int'(xb_rsp0_valid);
      returns1 += int'(xb_rsp1_valid);
    end
    mbf_inside_tb.beam_work[beam] = !rst_n || !pin_rst_n || pos_valid || smp_valid || xb_req_valid || xb_rsp0_valid
                                    || xb_rsp1_valid || cfg_req || cfg_ack || cfg_err_clr || bist_hold || bist_en
                                    || bist_start || restart || returns0 < requests || returns1 < requests;
    mbf_inside_tb.beam_probed[beam] = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Root and emitter gates open for work in flight
  // --------------------------------------------------------------------------

  // Samples that the partition owes, at least: those that the testbench's
  // model owes, less the positions and samples that the top's ports may hold.
  // Reads are owed from the cycle after their request to the cycle of their
  // return on each lane. Either reset opens the root gate too.
  int  port_pos = 0;
  int  port_smp = 0;
  int  owed0 = 0;
  int  owed1 = 0;
  bit  need_root = 1'b0;
  bit  need_emit [3] = '{0, 0, 0};

  always @(negedge clock) begin : work_gates
    bit model;
    int held;

    // the edge at the end of the cycle before
    if (need_root && !mbf_inside_tb.root_pass[beam])
      mbf_inside_tb.bench.fail_once($sformatf("root gate work %0d", beam),
                                    $sformatf("root gate of beam %0d closed with work in flight", beam));
    for (int e = 0; e < 3; e++)
      if (need_emit[e] && !mbf_inside_tb.emit_pass[beam][e])
        mbf_inside_tb.bench.fail_once($sformatf("emitter gate work %0d %0d", beam, e),
                                      $sformatf("gate of emitter %0d of beam %0d closed with a sample of it owed", e, beam));
    mbf_inside_tb.root_pass[beam] = 1'b0;
    for (int e = 0; e < 3; e++) mbf_inside_tb.emit_pass[beam][e] = 1'b0;

    // this cycle
    model = rst_n && mbf_inside_tb.bench.rst_n && mbf_inside_tb.bench.port_checks && !mbf_inside_tb.bench.bist_window
            && !bist_hold && !bist_en;
    held = port_pos + port_smp + int'(smp_valid);
    need_root = !rst_n || !pin_rst_n || owed0 > 0 || owed1 > 0;
    need_root |= model && !(smp_valid && !smp_ready) && mbf_inside_tb.bench.pend_count(beam) > held;
    for (int e = 0; e < 3; e++)
      need_emit[e] = model && !(smp_valid && !smp_ready) && mbf_inside_tb.bench.owed_on[beam][e] > held;
    if (need_root) mbf_inside_tb.work_cycles[beam]++;

    if (!rst_n || bist_hold || mbf_inside_tb.bench.bist_window) begin
      port_pos = 0;
      port_smp = 0;
      owed0 = 0;
      owed1 = 0;
    end else begin
      port_pos += int'(mbf_inside_tb.bench.pos_valid[beam] && mbf_inside_tb.bench.pos_ready[beam]) - int'(pos_valid && pos_ready);
      port_smp += int'(smp_valid && smp_ready)
                  - int'(mbf_inside_tb.bench.emit_valid[beam] === 1'b1 && mbf_inside_tb.bench.emit_ready[beam]);
      owed0 += int'(xb_req_valid) - int'(xb_rsp0_valid);
      owed1 += int'(xb_req_valid) - int'(xb_rsp1_valid);
    end
  end

  // --------------------------------------------------------------------------
  // Row floor below every read owed
  // --------------------------------------------------------------------------

  // A read is owed from the cycle after its request until it has returned
  // on both lanes, and each lane returns its reads in order. Rows compare by
  // their signed 16-bit difference, and the floor never goes down between
  // restarts.
  logic [25:0] read_key [$];
  int          back0 = 0;
  int          back1 = 0;
  logic [25:0] last_floor;
  bit          floor_known = 1'b0;

  function automatic bit floor_above(input logic [25:0] floor, input logic [25:0] key);
    logic [15:0] rows = floor[25:10] - key[25:10];
    return rows != 16'd0 ? !rows[15] : floor[9:0] > key[9:0];
  endfunction

  always @(negedge clock) begin : floor_check
    if (!rst_n || bist_hold || mbf_inside_tb.bench.bist_window) begin
      read_key.delete();
      back0 = 0;
      back1 = 0;
      floor_known = 1'b0;
    end else begin
      if (floor_known && floor_above(last_floor, row_floor))
        mbf_inside_tb.bench.fail_once($sformatf("floor down %0d", beam),
                                      $sformatf("beam %0d: row floor went down from row %0d word %0d to row %0d word %0d",
                                                beam, last_floor[25:10], last_floor[9:0], row_floor[25:10], row_floor[9:0]));
      last_floor = row_floor;
      floor_known = 1'b1;
      foreach (read_key[i]) begin
        if (floor_above(row_floor, read_key[i]))
          mbf_inside_tb.bench.fail_once($sformatf("row floor %0d", beam),
                                        $sformatf("beam %0d: row floor %0d word %0d above a read owed at row %0d word %0d",
                                                  beam, row_floor[25:10], row_floor[9:0], read_key[i][25:10],
                                                  read_key[i][9:0]));
      end
      if (read_key.size() > 0) mbf_inside_tb.floor_cycles[beam]++;
      if (back0 > 0 && read_key.size() > 0) mbf_inside_tb.lower_owed[beam]++;
      if (xb_req_valid) read_key.push_back({xb_req_row0, 10'(xb_req_word)});
      back0 += int'(xb_rsp0_valid);
      back1 += int'(xb_rsp1_valid);
      while (back0 > 0 && back1 > 0 && read_key.size() > 0) begin
        void'(read_key.pop_front());
        back0--;
        back1--;
      end
    end
  end

endmodule

// ============================================================================
// Staging tags
// ============================================================================

// Bound to every stage_buf, which only the RTL keeps. A lookup meets an entry
// across the row wrap when the entry is held with the same clamp bit and a
// word in the lookup's window, on a row whose number differs from the
// lookup's in bits 9 and up alone.
module mbf_stage_probe #(
  parameter int WORDS  = 4,
  parameter int WINDOW = 3
) (
  input logic             look_valid,
  input logic [15:0]      look_row,
  input logic             look_same,
  input logic [8:0]       look_word,
  input logic [WORDS-1:0] held,
  input logic [15:0]      tag_row  [WORDS],
  input logic             tag_same [WORDS],
  input logic [8:0]       tag_word [WORDS]
);

  string path;
  int    beam = -1;
  int    emitter = -1;

  initial begin : place
    path = $sformatf("%m");
    for (int i = 0; i + 11 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_beam") beam = path[i + 6] - "0";
      if (path.substr(i, i + 9) == "g_emitter[") emitter = path[i + 10] - "0";
    end
    if (beam >= 0 && beam < 4 && emitter >= 0 && emitter < 3) mbf_inside_tb.stage_bufs++;
  end

  // Oldest entry at each lookup, and entries that differ in the high row
  // bits. The entries held are published for the row wrap run.
  always @(negedge mbf_inside_tb.bench.clk) begin
    if (beam >= 0 && emitter >= 0) mbf_inside_tb.stage_held[beam][emitter] = |held;
    if (look_valid && beam >= 0 && emitter >= 0) begin
      int oldest;
      oldest = -1;
      for (int j = 0; j < WORDS; j++) begin
        logic [15:0] age;
        logic [8:0]  distance;
        if (!held[j]) continue;
        age = look_row - tag_row[j];
        distance = tag_word[j] - look_word;
        if (!age[15] && int'(age) > oldest) oldest = int'(age);
        if (tag_same[j] == look_same && age != 16'd0 && age[8:0] == 9'd0 && distance < 9'(WINDOW))
          mbf_inside_tb.wrap_meeting(beam, emitter, tag_row[j], look_row, tag_word[j]);
      end
      if (oldest > mbf_inside_tb.oldest_tag[beam]) mbf_inside_tb.oldest_tag[beam] = oldest;
      mbf_inside_tb.wrap_lookup(beam, emitter, look_row, oldest);
    end
  end

endmodule

// ============================================================================
// Bench
// ============================================================================

module mbf_inside_tb;

  // Cycles that each gate may stay open after the last work of its branch
  localparam int ROOT_CLOSE_CYCLES = 12;
  localparam int DOUT_CLOSE_CYCLES = 0;

  // Cycles after a GRID_READ access in which its read may still reach the grid
  localparam int CFG_READ_CYCLES   = 6;

  int planted = 0;
  int window_gates = 0;
  int top_gates = 0;
  int settings_gates = 0;
  int emitter_gates = 0;
  int bank_gates = 0;
  int all_gates = 0;
  int closed_edges = 0;

  // published at each falling edge of clk
  bit sram_access [12];
  bit sram_read   [12];
  bit sram_write  [12];
  bit sram_any    [12];
  bit sram_bist   [12];
  bit root_open   [4];
  bit dout_open   [4];
  bit beam_work   [4];
  bit beam_probed [4];

  // set at each edge that the gate passes, cleared at the falling edge
  bit root_pass [4];
  bit emit_pass [4][3];
  int work_cycles  [4] = '{0, 0, 0, 0};
  int floor_cycles [4] = '{0, 0, 0, 0};
  int lower_owed   [4] = '{0, 0, 0, 0};

  // Row switch band (dy from 0 to 15/256 row) that the grid nodes read so far
  // let an emitter reach: a node inside it, or nodes on both sides, since dy
  // is interpolated between nodes
  bit band_open [4][3];
  bit dy_above  [4][3];
  bit dy_below  [4][3];
  int since_reset = 0;

  function automatic void grid_node_read(input int beam, input logic [63:0] node);
    for (int e = 0; e < 3; e++) begin
      int dy;
      dy = int'($signed(node[30 + 10 * e +: 10]));
      if (dy < 0) dy_below[beam][e] = 1'b1;
      else if (dy < 16) band_open[beam][e] = 1'b1;
      else dy_above[beam][e] = 1'b1;
      if (dy_below[beam][e] && dy_above[beam][e]) band_open[beam][e] = 1'b1;
    end
  endfunction

  always @(posedge bench.clk) since_reset = bench.rst_n ? since_reset + 1 : 0;

  mbf_tb bench ();

  bind RM_IHPSG13_1P_512x64_c2_bm_bist mbf_sram_fault u_fault (
    .clock     (A_CLK),
    .men       (A_MEN),
    .wen       (A_WEN),
    .ren       (A_REN),
    .bist_en   (A_BIST_EN),
    .bist_men  (A_BIST_MEN),
    .bist_wen  (A_BIST_WEN),
    .bist_addr (A_BIST_ADDR),
    .bist_din  (A_BIST_DIN),
    .dout      (A_DOUT)
  );

  bind sg13g2_slgcp_1 mbf_gate_probe u_probe (
    .clock (CLK),
    .gate  (GATE),
    .gated (GCLK)
  );

  bind stage_buf mbf_stage_probe #(
    .WORDS  (STAGE_WORDS),
    .WINDOW (WINDOW)
  ) u_probe (
    .look_valid (look_valid),
    .look_row   (look_row),
    .look_same  (look_same),
    .look_word  (look_word),
    .held       (held),
    .tag_row    (tag_row),
    .tag_same   (tag_same),
    .tag_word   (tag_word)
  );

  bind mbf_beam mbf_beam_probe u_probe (
    .clock         (clk),
    .beam          (cfg_beam),
    .rst_n         (rst_n),
    .pin_rst_n     (pin_rst_n),
    .pos_valid     (pos_valid),
    .pos_ready     (pos_ready),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .xb_req_valid  (xb_req_valid),
    .xb_req_row0   (xb_req_row0),
    .xb_req_word   (xb_req_word),
    .xb_rsp0_valid (xb_rsp0_valid),
    .xb_rsp1_valid (xb_rsp1_valid),
    .row_floor     (row_floor),
    .cfg_req       (cfg_req),
    .cfg_ack       (cfg_ack),
    .cfg_err_clr   (cfg_err_clr),
    .bist_hold     (bist_hold),
    .bist_en       (bist_en),
    .bist_start    (bist_start),
    .vsync         (cfg_vsync)
  );

  // ==========================================================================
  // Gate and grid checks
  // ==========================================================================

  int  quiet      [4] = '{0, 0, 0, 0};
  int  quiet_open [4] = '{0, 0, 0, 0};
  int  since_read [4] = '{0, 0, 0, 0};
  int  since_cfg  [4] = '{99, 99, 99, 99};
  bit  last_cell  [4] = '{0, 0, 0, 0};
  int  last_x     [4] = '{-1, -1, -1, -1};
  int  cells      [4] = '{0, 0, 0, 0};

  // Each check uses the values of one cycle, all published at its falling
  // edge, so it runs at the next rising edge.
  // The bench's own ports are read at the same edge, before they change.
  always @(posedge bench.clk) begin : gate_checks
    bit design_work;
    bit grid_write;
    bit bist_on;
    // A video beat that the testbench withholds leaves the reads that wait
    // for it in flight, which only the partition's own probe sees.
    design_work = !bench.rst_n || bench.pos_valid != 4'h0 || bench.emit_valid != 4'h0 || bench.vid_valid || bench.apb_psel
                  || !bench.vsync_known || bench.bist_window || hold_left > 0;
    bist_on = 1'b0;
    foreach (sram_any[i]) begin
      design_work |= sram_any[i];
      bist_on |= sram_bist[i];
    end
    grid_write = bench.apb_psel && bench.apb_pwrite && bench.apb_paddr == 12'h018;

    for (int b = 0; b < 4 && bench.port_checks; b++) begin
      // root gate closed once the partition's ports and grid are quiet
      if (beam_probed[b]) quiet[b] = beam_work[b] || sram_access[8 + b] ? 0 : quiet[b] + 1;
      else quiet[b] = design_work ? 0 : quiet[b] + 1;
      if (root_open[b] && quiet[b] > quiet_open[b]) quiet_open[b] = quiet[b];
      if (root_open[b] && quiet[b] > ROOT_CLOSE_CYCLES)
        bench.fail_once($sformatf("root gate %0d", b),
                        $sformatf("root gate of beam %0d open %0d cycles after the partition's last work", b, quiet[b]));

      // grid output register clocked only after a read
      since_read[b] = sram_read[8 + b] ? 0 : since_read[b] + 1;
      if (dout_open[b] && since_read[b] > DOUT_CLOSE_CYCLES)
        bench.fail_once($sformatf("grid output gate %0d", b),
                        $sformatf("grid output register of beam %0d clocked %0d cycles after its last read", b, since_read[b]));

      // No grid read from the first position of the last grid column, taken
      // in the stated order, to the end of its line. The cache then holds
      // every node that the line still needs.
      since_cfg[b] = bench.apb_psel && bench.apb_paddr == 12'h01C ? 0 : since_cfg[b] + 1;
      if (!bench.rst_n || bist_on || grid_write) last_cell[b] = 1'b0;
      if (last_cell[b] && sram_read[8 + b] && since_cfg[b] > CFG_READ_CYCLES)
        bench.fail_once($sformatf("grid read %0d", b),
                        $sformatf("grid of beam %0d read after its line reached the last grid column", b));
      // Positions discarded during a restart or after an order error use no
      // node, and the restart prefetch reads column 0 while they pass.
      if (bench.pos_valid[b] && bench.pos_ready[b]) begin
        if (bench.pos_data[b][10:0] == 11'd1984 && last_x[b] == 1983 && bench.synced[b] && !bench.order_lost[b]) begin
          last_cell[b] = 1'b1;
          cells[b]++;
        end
        if (bench.pos_data[b][10:0] == 11'd2047) last_cell[b] = 1'b0;
        last_x[b] = bench.pos_data[b][10:0];
      end
    end
  end

  // ==========================================================================
  // Emitters off
  // ==========================================================================

  // While a beam's line has every emitter off and no sample is owed, its
  // positions go to the free clock alone. The root gate must then be closed
  // from the eighth cycle after the last sample, except in configuration
  // accesses, resets and BIST, and in the prefetch after a line end whose
  // next line has an emitter on. An emitter's own gate follows the same rule
  // for its lines with that emitter off and no sample of it owed. The
  // bench's model gives the enables.
  localparam int OFF_CLOSE_CYCLES = 8;

  int     off_quiet   [4] = '{0, 0, 0, 0};
  int     off_checked [4] = '{0, 0, 0, 0};
  int     off_worst   [4] = '{0, 0, 0, 0};
  int     emit_quiet  [4][3];
  int     emit_checked = 0;
  bit     exempt = 1'b1;
  int     since_access = 0;
  longint tick = 0;

  initial foreach (emit_quiet[b, e]) emit_quiet[b][e] = 0;

  always @(negedge bench.clk) begin : off_lines
    bit live;
    tick++;
    exempt = !bench.port_checks || !bench.rst_n || bench.apb_psel || bench.bist_window;
    foreach (sram_bist[i]) exempt |= sram_bist[i];
    since_access = exempt ? 0 : since_access + 1;
    for (int b = 0; b < 4; b++) begin
      live = !exempt && bench.synced[b];
      if (live && bench.line_en[b] == 3'b000 && bench.pend_count(b) == 0
          && !(bench.next_en_known[b] && bench.next_en[b] != 3'b000))
        off_quiet[b]++;
      else
        off_quiet[b] = 0;
      for (int e = 0; e < 3; e++) begin
        if (live && !bench.line_en[b][e] && bench.owed_on[b][e] == 0
            && !(bench.next_en_known[b] && bench.next_en[b][e]))
          emit_quiet[b][e]++;
        else
          emit_quiet[b][e] = 0;
      end
    end
  end

  always @(posedge bench.clk) begin : off_gate_check
    for (int b = 0; b < 4; b++) begin
      if (off_quiet[b] == 0) continue;
      if (root_open[b] && off_quiet[b] > off_worst[b]) off_worst[b] = off_quiet[b];
      if (off_quiet[b] > OFF_CLOSE_CYCLES) begin
        off_checked[b]++;
        if (root_open[b])
          bench.fail_once($sformatf("off root gate %0d", b),
                          $sformatf("root gate of beam %0d open %0d cycles after its last sample, with every emitter off",
                                    b, off_quiet[b]));
      end
    end
    foreach (emit_quiet[b, e]) if (emit_quiet[b][e] > OFF_CLOSE_CYCLES) emit_checked++;
  end

  // The edge that a gate passes at a rising edge belongs to the cycle before.
  function automatic void emitter_edge(input int b, input int e);
    if (emit_quiet[b][e] > OFF_CLOSE_CYCLES)
      bench.fail_once($sformatf("emitter gate %0d %0d", b, e),
                      $sformatf("gate of emitter %0d of beam %0d passed an edge %0d cycles after its last sample, with the emitter off",
                                e, b, emit_quiet[b][e]));
  endfunction

  // ==========================================================================
  // Settings and writer bank gates
  // ==========================================================================

  // A partition's settings change only after a CTRL write or a reset, so its
  // settings gate passes no edge later than a few cycles after either. The
  // gate is open in reset, and rst_n may assert after the falling edge at
  // which since_access was counted, so an edge with rst_n low is a reset's.
  localparam int SETTINGS_CYCLES = 16;

  int settings_edges = 0;

  function automatic void settings_edge(input int b);
    settings_edges++;
    if (since_access > SETTINGS_CYCLES && bench.rst_n)
      bench.fail_once($sformatf("settings gate %0d", b),
                      $sformatf("settings gate of beam %0d passed an edge %0d cycles after the last access or reset",
                                b, since_access));
  endfunction

  // The row state of bank b is clocked only while a write to the bank waits
  // for its grant, so every edge of its gate is followed by a write to the
  // bank's SRAM within a few cycles. The restart after a reset or BIST is
  // left out.
  localparam int BANK_WRITE_CYCLES = 32;

  longint bank_pending [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  int     bank_edges = 0;

  function automatic void bank_edge(input int b);
    if (exempt || !bench.vsync_known) return;
    bank_edges++;
    if (bank_pending[b] < 0) bank_pending[b] = tick;
  endfunction

  always @(posedge bench.clk) begin : bank_gate_check
    for (int b = 0; b < 8; b++) begin
      if (sram_write[b] || exempt || !bench.vsync_known) bank_pending[b] = -1;
      if (bank_pending[b] >= 0 && tick - bank_pending[b] > BANK_WRITE_CYCLES) begin
        bench.fail_once($sformatf("bank gate %0d", b),
                        $sformatf("gate of the row state of bank %0d passed an edge, and no write to the bank came in %0d cycles",
                                  b, BANK_WRITE_CYCLES));
        bank_pending[b] = -1;
      end
    end
  end

  // ==========================================================================
  // Gates of the top in the idle window
  // ==========================================================================

  int idle_edges = 0;

  function automatic void idle_edge(input string path);
    idle_edges++;
    bench.fail_once({"idle gate ", path}, $sformatf("%s passed a clock edge in the idle window", path));
  endfunction

  // ==========================================================================
  // Video hold
  // ==========================================================================

  // +video_hold=ROW:WORD:CYCLES:BEATS offers no video beat for CYCLES cycles
  // after the beat of row ROW and word WORD is taken, and again after each of
  // the next BEATS - 1 beats. Rows run on across frames from the first sof,
  // as the line buffer counts them, so row 16 is row 0 of frame 1. The writer
  // then trails the beams, so a read waits at the lane of its lower row after
  // its upper row has returned. With the orders run, beam 1's first read
  // ahead on line 13 then holds the row floor alone while the position 300
  // samples on waits. A hold from row 16 does the same for beam 0's read at
  // row 16 word 238, in entry 1 of its read queue, while word 280 waits.
  localparam int ROW_WORDS = 512;

  int hold_beat   = -1;
  int hold_cycles = 0;
  int hold_beats  = 0;
  int hold_left   = 0;
  int video_beat  = -1;
  int holds       = 0;
  bit hold_now    = 1'b0;

  initial begin : hold_plan
    string spec;
    string fields;
    int row;
    int word;
    if ($value$plusargs("video_hold=%s", spec)) begin
      fields = "";
      for (int i = 0; i < spec.len(); i++) fields = {fields, spec[i] == ":" ? " " : string'(spec[i])};
      if ($sscanf(fields, "%d %d %d %d", row, word, hold_cycles, hold_beats) != 4 || hold_cycles < 1 || hold_beats < 1)
        bench.stop_failed("+video_hold needs ROW:WORD:CYCLES:BEATS");
      hold_beat = row * ROW_WORDS + word;
      $display("video held for %0d cycles after each of %0d beats from row %0d word %0d", hold_cycles, hold_beats, row, word);
    end
  end

  // A beat is counted at the edge that takes it. The port is forced at the
  // falling edge after, so that the video engine has seen the beat taken, and
  // released before the engine offers the next one, which is never withdrawn.
  always @(posedge bench.clk) begin : hold_count
    if (hold_beat >= 0 && bench.vid_valid && bench.vid_ready) begin
      if (video_beat >= 0) video_beat++;
      else if (bench.vid_sof) video_beat = 0;
      if (holds < hold_beats && video_beat == hold_beat + holds) hold_now = 1'b1;
    end
  end

  always @(negedge bench.clk) begin : hold_port
    if (hold_now) begin
      force bench.vid_valid = 1'b0;
      hold_now = 1'b0;
      hold_left = hold_cycles;
      holds++;
    end else if (hold_left > 0) begin
      hold_left--;
      if (hold_left == 0) release bench.vid_valid;
    end
  end

  // ==========================================================================
  // Row count past 512
  // ==========================================================================

  // Beam 1 stages the first words of its line 1 in frame 0 and stops that
  // line early. Its later lines have every emitter off and look nothing up,
  // so the entries are still held when its line 1 of frame 32 starts, 512
  // rows later, with the same words and clamp bit on a row that differs in
  // bit 9 alone. The beam must release them before that line's first lookup.
  // Frames 0 and 32 carry different images, so a staged word taken for the
  // new row gives a wrong sample. The other beams run every frame in steps
  // of four samples, and the video runs at full rate, so the time is that of
  // 512 rows of beats.
  //
  // The lines of the gap stop at x = 2044 and the enables are written after
  // the last of them, so the first entry after the gap is a position and not
  // a line end's prefetch. The beam wrap run of the testbench covers the
  // prefetch.
  localparam int WRAP_BEAM   = 1;
  localparam int WRAP_FRAMES = 32;
  localparam int WRAP_STEP   = 4;
  localparam int WRAP_QUEUE  = 3;
  localparam int WRAP_END    = 2044;

  int          stage_bufs = 0;
  int          meetings   = 0;
  int          met [4][3];
  int          oldest_tag [4] = '{0, 0, 0, 0};
  bit          stage_held [4][3];
  bit          gap_held      [3] = '{1'b0, 1'b0, 1'b0};
  bit          gap_ended         = 1'b0;
  int          gap_lookups   [3] = '{0, 0, 0};
  int          stale_lookups [3] = '{0, 0, 0};

  initial foreach (met[b, e]) met[b][e] = 0;
  initial foreach (stage_held[b, e]) stage_held[b][e] = 1'b0;

  // Beam 1 looks nothing up from frame 1 to frame 31, so an entry more than
  // a frame older than a lookup after the gap was staged before it.
  function automatic void wrap_lookup(input int b, input int e, input logic [15:0] row, input int oldest);
    if (b != WRAP_BEAM || !gap_ended) return;
    if (gap_lookups[e] == 0)
      $display("%0t ns beam %0d emitter %0d: first lookup after the gap, row %0d, %s", $time, b, e, row,
               oldest < 0 ? "no entry held" : $sformatf("oldest entry held %0d rows", oldest));
    gap_lookups[e]++;
    if (oldest > bench.HEIGHT) stale_lookups[e]++;
  endfunction

  function automatic void wrap_meeting(input int b, input int e, input logic [15:0] tag, input logic [15:0] row,
                                       input logic [8:0] word);
    if (meetings == 0)
      $display("%0t ns beam %0d emitter %0d: lookup of row %0d meets the entry of row %0d word %0d", $time, b, e, row,
               tag, word);
    meetings++;
    met[b][e]++;
  endfunction

  task automatic run_row_wrap();
    logic [11:0] all_on   = 12'hFFF;
    logic [11:0] beam_off = all_on & ~(12'h007 << (3 * WRAP_BEAM));
    logic [3:0]  alone    = 4'b0001 << WRAP_BEAM;
    int          queued;

    // Frames f and f + 32 take different images. The plan is set once the
    // bench's own start, which writes its default plan, has run.
    bench.load_case("w", 1, 1'b1);
    bench.power_up(1'b0);
    for (int f = 0; f < bench.FRAMES; f++) bench.frame_plan[f] = (f % 2) ^ int'(f >= WRAP_FRAMES);
    bench.configure(all_on);
    for (queued = 0; queued < WRAP_QUEUE; queued++) bench.video_add(bench.frame_plan[queued], 0, bench.FRAME_BEATS);
    bench.vid_on = 1'b1;
    bench.load_grids(bench.used_nodes(3));
    bench.wait_vsync();
    bench.wait_video_ahead();
    bench.first_latency_check = 1'b0;

    // Frame 0, beam 1 stopped after x = 7
    bench.path_start(0, bench.span(0, 7, 1), 1'b1, bench.SWEEP_GAP, alone);
    bench.path_start(0, bench.span(0, bench.LINE - 1, WRAP_STEP), 1'b1, 0, ~alone);
    bench.sweep_wait();
    bench.wait_clk(100);
    bench.set_emit_en(beam_off);
    bench.wait_clk(20);

    // Beam 1 off to the end of frame 31, and on again in the gap after it
    for (int f = 0; f < WRAP_FRAMES; f++) begin
      for (int s = f == 0 ? 1 : 0; s < 4; s++) begin
        bench.path_start(s, bench.span(0, WRAP_END, WRAP_STEP), s == 0, bench.SWEEP_GAP, alone);
        bench.path_start(s, bench.span(0, bench.LINE - 1, WRAP_STEP), s == 0, 0, ~alone);
      end
      if (queued <= WRAP_FRAMES) begin
        bench.video_add(bench.frame_plan[queued], 0, bench.FRAME_BEATS);
        queued++;
      end
    end
    bench.sweep_wait();
    foreach (gap_held[e]) gap_held[e] = stage_held[WRAP_BEAM][e];
    gap_ended = 1'b1;
    bench.wait_clk(100);
    bench.set_emit_en(all_on);
    bench.wait_clk(20);

    // Frame 32, sweep 0 in the stated order
    bench.sweep_start(0, 0, bench.LINE - 1, 1'b1, bench.SWEEP_GAP, 1'b0);
    bench.drain("sweep 0 of frame 32");

    $display("row wrap: beam %0d in frame %0d, %0d stage buffers probed, entries held at the end of the gap in emitters %b",
             WRAP_BEAM, bench.frame_index[WRAP_BEAM], stage_bufs, {gap_held[2], gap_held[1], gap_held[0]});
    $display("row wrap: beam %0d made %0d %0d %0d lookups after the gap, %0d %0d %0d of them with an entry from before it held",
             WRAP_BEAM, gap_lookups[0], gap_lookups[1], gap_lookups[2], stale_lookups[0], stale_lookups[1],
             stale_lookups[2]);
    $display("row wrap: %0d lookups met an entry of a row 512 x k away (%0d %0d %0d in beam %0d)", meetings,
             met[WRAP_BEAM][0], met[WRAP_BEAM][1], met[WRAP_BEAM][2], WRAP_BEAM);
    for (int b = 0; b < 4; b++) $display("beam %0d: oldest staged entry at a lookup %0d rows", b, oldest_tag[b]);
    if (bench.frame_index[WRAP_BEAM] != WRAP_FRAMES)
      bench.fail($sformatf("bench: beam %0d ended in frame %0d, expected %0d", WRAP_BEAM, bench.frame_index[WRAP_BEAM],
                           WRAP_FRAMES));
    if (bench.frame_plan[0] == bench.frame_plan[WRAP_FRAMES])
      bench.fail("bench: frames 0 and 32 carry one image, so a stale word gives a right sample");
    if (stage_bufs != 12) begin
      bench.fail($sformatf("%0d of 12 stage buffers found, the row wrap needs the RTL", stage_bufs));
    end else begin
      if (!(gap_held[0] && gap_held[1] && gap_held[2]))
        bench.fail($sformatf("bench: beam %0d held no entry of frame 0 in emitters %b at the end of the gap", WRAP_BEAM,
                             ~{gap_held[2], gap_held[1], gap_held[0]}));
      if (gap_lookups[0] == 0 || gap_lookups[1] == 0 || gap_lookups[2] == 0)
        bench.fail($sformatf("bench: an emitter of beam %0d made no lookup after the gap", WRAP_BEAM));
      if (stale_lookups[0] != 0 || stale_lookups[1] != 0 || stale_lookups[2] != 0)
        bench.fail($sformatf("beam %0d: lookups after the gap found entries staged before it still held (%0d %0d %0d)",
                             WRAP_BEAM, stale_lookups[0], stale_lookups[1], stale_lookups[2]));
    end
    bench.expect_cal_err(bench.exp0[bench.FRAME_SAMPLES][3:0] | bench.exp1[bench.FRAME_SAMPLES][3:0],
                         "CAL_ERR after the row wrap");
    bench.expect_order_err(4'h0, "ORDER_ERR after the row wrap");
  endtask

  initial begin : row_wrap
    string name;
    if ($value$plusargs("test=%s", name) && name == "row_wrap") begin
      run_row_wrap();
      bench.wrapper_done = 1'b1;
    end
  end

  // The two runs below force signals inside the design by their names. The
  // sign-off command's mutant draws build this bench on a flat design, where
  // those names do not exist, so they are built only with MBF_FORCED_RUNS
  // defined (make check-port-faults).
`ifdef MBF_FORCED_RUNS

  // ==========================================================================
  // Floor at the 16-bit row wrap
  // ==========================================================================

  // Frames of 2,044 lines, and beam 0 alone. After the restart beam 0 takes
  // one position with sof in each of frames 0 to 31, with every emitter
  // off, so frame 32 starts at global row 65,408, and its line 128 then
  // reads row pair (65535, 0) in red and (0, 1) in green and blue. The
  // writer's row count is started at row 65,528, which frame row 120 takes,
  // so that the run needs no more than 16 rows of video. Rows compare by
  // their signed difference, so the floor must stay at row 65,535 while red
  // still reads it, and the writer may not replace it with row 65,543.
  localparam int WRAP_HEIGHT    = 2044;
  localparam int WRAP_FIRST_ROW = 120;
  localparam int WRAP_LINE      = 128;

  task automatic run_floor_wrap();
    bench.load_case("w", 1, 1'b0);
    bench.computed = 1'b1;
    bench.frame_height = WRAP_HEIGHT;
    bench.grid_shift = 4;
    for (int n = 0; n < 128; n++) bench.nodes[0][n] = bench.node_word(0, 16, -16, -100, 100, 100);
    bench.power_up(1'b0);
    bench.apb_write(12'h004, {13'd0, 3'(bench.grid_shift), 5'd0, 11'(WRAP_HEIGHT)});
    bench.set_emit_en(12'h000);
    bench.load_nodes(0, 0, 3);
    bench.first_latency_check = 1'b0;

    // The writer is idle, so its row count holds the value left by the force.
    force bench.dut.u_writer.row = 16'(16'd65408 + 16'(WRAP_FIRST_ROW));
    @(posedge bench.clk);
    release bench.dut.u_writer.row;
    bench.video_rows(WRAP_FIRST_ROW, 16, 1'b1);
    bench.vid_on = 1'b1;
    bench.wait_vsync();

    for (int f = 0; f < 32; f++) bench.path_start(0, '{0}, 1'b1, 2, 4'b0001);
    bench.sweep_wait();
    bench.wait_clk(100);
    bench.set_emit_en(12'h007);
    bench.wait_clk(20);
    bench.path_start(WRAP_LINE / 4, bench.span(0, bench.LINE - 1, 1), 1'b1, bench.SWEEP_GAP, 4'b0001);
    bench.drain($sformatf("line %0d of frame 32", WRAP_LINE));
    if (bench.frame_index[0] != 32)
      bench.fail($sformatf("bench: beam 0 ended in frame %0d, expected 32", bench.frame_index[0]));
    bench.expect_cal_err(4'h0, "CAL_ERR after the row wrap of the floor");
    bench.expect_order_err(4'h0, "ORDER_ERR after the row wrap of the floor");
  endtask

  initial begin : floor_wrap
    string name;
    if ($value$plusargs("test=%s", name) && name == "floor_wrap") begin
      run_floor_wrap();
      bench.wrapper_done = 1'b1;
    end
  end

  // ==========================================================================
  // APB reset in a request
  // ==========================================================================

  // presetn falls after the core's request synchronizer has taken a write
  // and before the edge at which the core acts on it. The clear of the
  // command fields is held back from some of their bits, as a clear whose
  // arrival spreads across that edge would be, and those bits keep the
  // value of the access until three core edges after presetn falls. The
  // core must then see the whole access or none of it. Zero-delay reset
  // alone clears every bit at once, which shows nothing.
  localparam int FIELD_HOLD_EDGES = 3;

  logic [2:0]  held_index;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [3:0]  held_strb;

  // late bits: grid_read index[2:1] and write, emit_en all but the data,
  // ctrl all but data bits 4:0
  task automatic hold_fields(input string late);
    held_index = bench.dut.cfg_req_index;
    held_write = bench.dut.cfg_req_write;
    held_wdata = bench.dut.cfg_req_wdata;
    held_strb  = bench.dut.cfg_req_strb;
    case (late)
      "grid_read": begin
        force bench.dut.cfg_req_index[2:1] = held_index[2:1];
        force bench.dut.cfg_req_write = held_write;
      end
      "emit_en": begin
        force bench.dut.cfg_req_index = held_index;
        force bench.dut.cfg_req_write = held_write;
        force bench.dut.cfg_req_strb = held_strb;
      end
      "ctrl": begin
        force bench.dut.cfg_req_index = held_index;
        force bench.dut.cfg_req_write = held_write;
        force bench.dut.cfg_req_strb = held_strb;
        force bench.dut.cfg_req_wdata[31:5] = held_wdata[31:5];
      end
      default: bench.stop_failed($sformatf("no field hold %s", late));
    endcase
  endtask

  task automatic free_fields(input string late);
    case (late)
      "grid_read": begin
        release bench.dut.cfg_req_index[2:1];
        release bench.dut.cfg_req_write;
      end
      "emit_en": begin
        release bench.dut.cfg_req_index;
        release bench.dut.cfg_req_write;
        release bench.dut.cfg_req_strb;
      end
      default: begin
        release bench.dut.cfg_req_index;
        release bench.dut.cfg_req_write;
        release bench.dut.cfg_req_strb;
        release bench.dut.cfg_req_wdata[31:5];
      end
    endcase
  endtask

  // A write with presetn asserted 1 ns after core edge 1 or 2 of its
  // request synchronizer
  task automatic cut_write(input string late, input logic [11:0] addr, input logic [31:0] data, input int edges);
    logic [31:0] rdata;
    bit err;
    bit lost;
    fork
      bench.apb_xfer(1'b1, addr, data, 4'hF, rdata, err, lost);
      begin
        @(posedge bench.dut.cfg_req_apb);
        repeat (edges) @(posedge bench.clk);
        #1.0;
        hold_fields(late);
        bench.presetn = 1'b0;
        repeat (FIELD_HOLD_EDGES) @(posedge bench.clk);
        #1.0;
        free_fields(late);
        #(bench.PRESET_MIN);
        bench.presetn = 1'b1;
      end
    join
    if (!lost) bench.fail($sformatf("bench: the %s write was not cut by presetn", late));
    repeat (4) @(posedge bench.pclk);
  endtask

  task automatic run_apb_reset();
    logic [63:0] old_nodes [3];
    logic [63:0] value;
    logic [31:0] data;
    bench.load_case("w", 1, 1'b1);
    bench.power_up(1'b0);
    for (int edges = 1; edges <= 2; edges++) begin
      // GRID_READ of node 20 of beam 1, with the node buffer holding node 19
      for (int n = 0; n < 3; n++) begin
        old_nodes[n] = bench.grid[bench.GRID_NODES + 19 + n] ^ 64'(edges << (8 * n));
        bench.grid_write(1, 19 + n, old_nodes[n]);
      end
      bench.grid_write(1, 19, old_nodes[0]);
      cut_write("grid_read", 12'h01C, 32'd0, edges);
      bench.apb_expect(12'h010, 32'h0000_31FF, 32'h0000_1014, $sformatf("GRID_ADDR after a cut GRID_READ, edge %0d", edges));
      bench.apb_read(12'h014, value[31:0]);
      bench.apb_read(12'h018, value[63:32]);
      if (value[59:0] !== old_nodes[0][59:0] && value[59:0] !== old_nodes[1][59:0])
        bench.fail($sformatf("node buffer %016h after a cut GRID_READ, edge %0d, expected %016h or %016h", value, edges,
                             old_nodes[0], old_nodes[1]));
      for (int n = 0; n < 3; n++) begin
        bench.grid_read(1, 19 + n, value);
        if (value[59:0] !== old_nodes[n][59:0])
          bench.fail($sformatf("node %0d of beam 1 reads %016h after a cut GRID_READ, edge %0d, expected %016h", 19 + n,
                               value, edges, old_nodes[n]));
      end

      // EMIT_EN from fff to 5a5
      bench.apb_write(12'h008, 32'h0000_0FFF);
      cut_write("emit_en", 12'h008, 32'h0000_05A5, edges);
      bench.apb_read(12'h008, data);
      if (data[11:0] !== 12'hFFF && data[11:0] !== 12'h5A5)
        bench.fail($sformatf("EMIT_EN reads %03h after a cut write of 5a5, edge %0d, expected fff or 5a5", data[11:0],
                             edges));

      // CTRL from HEIGHT 16, GRID_SHIFT 1 to HEIGHT 500, GRID_SHIFT 3
      bench.apb_write(12'h004, 32'h0001_0010);
      cut_write("ctrl", 12'h004, 32'h0003_01F4, edges);
      bench.apb_read(12'h004, data);
      if ((data & 32'h0007_07FF) !== 32'h0001_0010 && (data & 32'h0007_07FF) !== 32'h0003_01F4)
        bench.fail($sformatf("CTRL reads %08h after a cut write of 000301f4, edge %0d, expected 00010010 or 000301f4", data,
                             edges));
    end

    // Traffic on the settings and grids restored
    for (int n = 0; n < 3; n++) bench.grid_write(1, 19 + n, bench.grid[bench.GRID_NODES + 19 + n]);
    for (int i = 0; i < bench.FRAMES; i++) bench.frame_plan[i] = i % 2;
    bench.configure(12'hFFF);
    bench.video_frames(0, 2);
    bench.vid_on = 1'b1;
    bench.load_grids(bench.used_nodes(0));
    bench.resume_traffic(1, "after cut APB writes");
  endtask

  initial begin : apb_reset
    string name;
    if ($value$plusargs("test=%s", name) && name == "apb_reset") begin
      run_apb_reset();
      bench.wrapper_done = 1'b1;
    end
  end

`endif

  // ==========================================================================
  // Summary
  // ==========================================================================

  // A check that found nothing to check fails the run.
  final begin
    for (int b = 0; b < 4; b++) begin
      $display("beam %0d: root gate open at most %0d cycles after the last work, %0d lines checked in the last grid column",
               b, quiet_open[b], cells[b]);
      $display("beam %0d: %0d lines with every emitter off, root gate checked in %0d cycles, open at most %0d cycles after the last sample",
               b, bench.lines_off[b], off_checked[b], off_worst[b]);
      if (bench.lines_off[b] > 0 && off_checked[b] == 0) begin
        $display("BENCH FAIL beam %0d had lines with every emitter off, and its root gate was never checked", b);
        $error("root gate check of beam %0d never ran", b);
      end
    end
    $display("%0d gates of the top, %0d edges passed in %0d idle windows", top_gates, idle_edges, bench.idle_windows);
    $display("%0d emitter gates checked in %0d emitter cycles, %0d settings gates passed %0d edges, %0d bank gates passed %0d edges",
             emitter_gates, emit_checked, settings_gates, settings_edges, bank_gates, bank_edges);
    $display("%0d gates checked for edges with the enable low, %0d such edges", all_gates, closed_edges);
    for (int b = 0; b < 4; b++)
      $display("beam %0d: gates checked open in %0d cycles with work in flight, row floor checked in %0d cycles with reads owed, %0d with a read owed on the lower lane alone",
               b, work_cycles[b], floor_cycles[b], lower_owed[b]);
    if (hold_beat >= 0 && holds != hold_beats) begin
      $display("BENCH FAIL the video was held after %0d of %0d beats", holds, hold_beats);
      $error("video hold incomplete");
    end
    if (bench.idle_windows > 0 && top_gates == 0 || emitter_gates != 12 || settings_gates != 4 || bank_gates != 8) begin
      $display("BENCH FAIL gates of the checks not found: %0d of the top, %0d emitter, %0d settings, %0d bank",
               top_gates, emitter_gates, settings_gates, bank_gates);
      $error("gate checks cannot run");
    end
  end

  // Every listed fault must have found its macro.
  initial begin
    string list;
    int listed = 0;
    if ($value$plusargs("faults=%s", list)) begin
      listed = 1;
      for (int i = 0; i < list.len(); i++) if (list[i] == ",") listed++;
    end
    #100;
    if (planted != listed) bench.fail($sformatf("%0d of %0d listed SRAM faults planted", planted, listed));
  end

endmodule
