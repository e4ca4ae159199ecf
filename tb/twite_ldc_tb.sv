module twite_ldc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam VERTICAL_TAPS = 2;
  localparam PIX_DEPTH = 32768;
  localparam MESH_DEPTH = 8192;
  localparam OUT_DEPTH = 32768;
  localparam FRAME_DEPTH = 64;
  localparam IRQ_DEPTH = 64;
  localparam real NOC_PERIOD = 1.25;
  localparam real NOC_PHASE = 0.37;
  localparam IDLE_LIMIT = 4000;      // clk cycles without any transfer or irq
  localparam OUT_FIFO_BEATS = 8;
  localparam IN_FIFO_BEATS = 8;
  localparam [15:0] STATUS_HELD = 16'hFFDF;
  localparam LINE_LOSS_LIMIT = 8;    // clk cycles lost at a line start, as seen at pix_out
  localparam longint START_PS = 400; // after the noc_clk edge at NOC_PHASE, before the first clk edge

  // RESET PLANS
  localparam PLAIN = 0;
  localparam CORE_CUT = 1;
  localparam CORE_FIRST = 2;
  localparam NOC_CUT = 3;
  localparam CONFIG_CUT = 4;
  localparam SHADOW_CUT = 5;

  // DESIGN
  // Both clocks start low by declaration. Gate-level runs start every other variable at a
  // random value, and a clock that began high would give a falling edge at time 0, before
  // the run state is cleared.
  reg          clk = 1'b0;
  reg          noc_clk = 1'b0;
  reg          rst_n;
  reg          noc_rst_n;
  reg  [127:0] pix_in_tdata;
  reg  [1:0]   pix_in_tuser;
  reg          pix_in_tlast;
  reg          pix_in_tvalid;
  wire         pix_in_tready;
  reg  [63:0]  mesh_in_tdata;
  reg          mesh_in_tuser;
  reg          mesh_in_tlast;
  reg          mesh_in_tvalid;
  wire         mesh_in_tready;
  wire [127:0] pix_out_tdata;
  wire         pix_out_tuser;
  wire         pix_out_tlast;
  wire         pix_out_tvalid;
  reg          pix_out_tready;
  wire         irq;
  wire [15:0]  status;
  wire [8:0]   scan_out;

  twite_ldc dut (
    .pix_in_tdata   (pix_in_tdata),
    .pix_in_tuser   (pix_in_tuser),
    .pix_in_tlast   (pix_in_tlast),
    .pix_in_tvalid  (pix_in_tvalid),
    .pix_in_tready  (pix_in_tready),
    .mesh_in_tdata  (mesh_in_tdata),
    .mesh_in_tuser  (mesh_in_tuser),
    .mesh_in_tlast  (mesh_in_tlast),
    .mesh_in_tvalid (mesh_in_tvalid),
    .mesh_in_tready (mesh_in_tready),
    .noc_clk        (noc_clk),
    .noc_rst_n      (noc_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_out_tdata  (pix_out_tdata),
    .pix_out_tuser  (pix_out_tuser),
    .pix_out_tlast  (pix_out_tlast),
    .pix_out_tvalid (pix_out_tvalid),
    .pix_out_tready (pix_out_tready),
    .irq            (irq),
    .status         (status),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  real clk_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    noc_clk = 1'b0;
    #(NOC_PHASE);
    forever #(NOC_PERIOD / 2.0) noc_clk = ~noc_clk;
  end

  // VECTORS
  reg [131:0] pix_in_beats [0:PIX_DEPTH-1];
  reg [67:0]  mesh_in_beats [0:MESH_DEPTH-1];
  reg [131:0] pix_out_beats [0:OUT_DEPTH-1];
  reg [79:0]  frame_table [0:FRAME_DEPTH-1];
  reg [31:0]  meta [0:7];

  integer pix_count;
  integer mesh_count;
  integer out_count;
  integer frame_count;

  // RUN STATE
  string  scenario_names [$];
  integer scenario_index;
  string  default_settings;
  string  test_name;
  string  reset_name;
  string  run_name;
  integer seed;
  integer reset_plan;
  reg     failed;
  reg     reset_done;
  reg     finished;

  // input streams
  reg     streams_on;
  reg     input_hold;
  integer pix_index;
  integer mesh_index;
  integer pix_limit;
  integer mesh_limit;
  reg     pix_fire;
  reg     mesh_fire;
  integer pix_taken;
  integer mesh_taken;
  integer pix_gap;
  integer mesh_gap;
  integer in_gap_pct;
  integer in_burst;
  reg [31:0] random_state;

  // output stream
  reg     out_hold;
  integer out_gap;
  integer out_gap_pct;
  integer out_burst;
  reg     out_waiting;
  reg [129:0] out_held;
  integer out_index;
  integer out_taken;
  reg     cutting;
  reg     cut_border_seen;
  integer cut_frame;
  integer cut_start;
  integer cut_end;
  integer cut_line_beats;
  reg [7:0] cut_border;
  integer resume_frame;
  integer cut_beat;
  integer cut_kept;
  reg     cut_logged;
  integer stall_cycles;
  integer stall_left;
  integer stall_from;
  integer stall_frame;
  integer stall_count;
  reg     noc_release_check;
  longint out_first_cycle;
  longint out_last_cycle;
  reg     line_pace_check;
  longint line_end_cycle;

  // interrupts and status
  integer exp_irq_frame [0:IRQ_DEPTH-1];
  reg [15:0] exp_irq_status [0:IRQ_DEPTH-1];
  integer exp_irq_count;
  integer irq_count;
  longint irq_cycle;
  reg     irq_last;
  reg [15:0] status_ref;
  reg [3:0] busy_history;
  integer rst_low_edges;
  integer noc_low_edges;
  integer reset_age;

  // progress
  longint clk_cycle;
  longint cycle_cap;
  integer progress;
  integer progress_seen;
  integer idle_cycles;

  // HELPERS
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      if (scenario_names.size() > 1)
        $display("BENCH FAIL %s (scenario %0d of %0d) at %0t ps: %s", run_name, scenario_index + 1,
                 scenario_names.size(), $time, reason);
      else
        $display("BENCH FAIL %s at %0t ps: %s", run_name, $time, reason);
      $finish;
    end
  endtask

  function automatic integer next_random(input integer range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    next_random = (range > 0) ? integer'(random_state % range) : 0;
  endfunction

  function automatic reg frame_completes(input integer f);
    frame_completes = frame_table[f][79:76] != 4'd0;
  endfunction

  function automatic reg [15:0] frame_status(input integer f);
    frame_status = frame_table[f][75:60];
  endfunction

  function automatic integer frame_pix_start(input integer f);
    frame_pix_start = integer'(frame_table[f][59:40]);
  endfunction

  function automatic integer frame_mesh_start(input integer f);
    frame_mesh_start = integer'(frame_table[f][39:20]);
  endfunction

  function automatic integer frame_out_start(input integer f);
    frame_out_start = integer'(frame_table[f][19:0]);
  endfunction

  function automatic integer frame_out_end(input integer f);
    integer g;
    frame_out_end = out_count;
    for (g = frame_count - 1; g > f; g = g - 1)
      if (frame_completes(g))
        frame_out_end = frame_out_start(g);
  endfunction

  function automatic integer frame_width(input integer f);
    frame_width = integer'(pix_in_beats[frame_pix_start(f)][26:16]);
  endfunction

  function automatic integer frame_height(input integer f);
    frame_height = integer'(pix_in_beats[frame_pix_start(f)][42:32]);
  endfunction

  function automatic integer packet_beats(input integer f);
    packet_beats = 0;
    while (frame_pix_start(f) + packet_beats < pix_count && pix_in_beats[frame_pix_start(f) + packet_beats][130])
      packet_beats = packet_beats + 1;
  endfunction

  function automatic reg [7:0] frame_border(input integer f);
    frame_border = pix_in_beats[frame_pix_start(f)][15:8];
  endfunction

  function automatic reg [7:0] frame_tag(input integer f);
    frame_tag = pix_in_beats[frame_pix_start(f)][7:0];
  endfunction

  // completing frame that holds an output beat, or -1
  function automatic integer frame_of_beat(input integer index);
    integer f;
    frame_of_beat = -1;
    for (f = 0; f < frame_count; f = f + 1)
      if (frame_completes(f) && index >= frame_out_start(f) && index < frame_out_end(f))
        frame_of_beat = f;
  endfunction

  function automatic string beat_place(input integer index);
    integer f;
    integer line_beats;
    f = frame_of_beat(index);
    if (f < 0)
      beat_place = $sformatf("beat %0d", index);
    else begin
      line_beats = frame_width(f) / 16;
      beat_place = $sformatf("beat %0d (frame %0d, line %0d, beat %0d of the line)", index, f,
                             (index - frame_out_start(f)) / line_beats, (index - frame_out_start(f)) % line_beats);
    end
  endfunction

  function automatic integer next_mesh_header(input integer index);
    integer i;
    next_mesh_header = mesh_count;
    for (i = mesh_count - 1; i > index; i = i - 1)
      if (mesh_in_beats[i][65])
        next_mesh_header = i;
  endfunction

  function automatic string file_of(input string leaf);
    file_of = {"tests/cases/", test_name, "/", leaf};
  endfunction

  task automatic find_file(input string leaf, output reg present);
    integer fd;
    fd = $fopen(file_of(leaf), "r");
    present = fd != 0;
    if (present)
      $fclose(fd);
  endtask

  task automatic present_pix;
    {pix_in_tuser, pix_in_tlast, pix_in_tdata} = pix_in_beats[pix_index][130:0];
    pix_in_tvalid = 1'b1;
  endtask

  task automatic present_mesh;
    {mesh_in_tuser, mesh_in_tlast, mesh_in_tdata} = mesh_in_beats[mesh_index][65:0];
    mesh_in_tvalid = 1'b1;
  endtask

  task automatic add_irq(input integer f, input reg [15:0] value);
    if (exp_irq_count >= IRQ_DEPTH)
      fail("too many frames for the bench");
    exp_irq_frame[exp_irq_count] = f;
    exp_irq_status[exp_irq_count] = value;
    exp_irq_count = exp_irq_count + 1;
  endtask

  // SETUP
  task automatic read_case;
    reg present;
    integer f;

    find_file("meta.hex", present);
    if (!present)
      fail($sformatf("no case folder %s", file_of("")));
    for (f = 0; f < 8; f = f + 1)
      meta[f] = 32'hFFFF_FFFF;
    $readmemh(file_of("meta.hex"), meta);
    if (meta[4] != VERTICAL_TAPS)
      fail($sformatf("meta.hex was made for VERTICAL_TAPS = %0d, the bench expects %0d", meta[4], VERTICAL_TAPS));
    pix_count = integer'(meta[0]);
    mesh_count = integer'(meta[1]);
    out_count = integer'(meta[2]);
    frame_count = integer'(meta[3]);
    if (pix_count <= 0 || pix_count > PIX_DEPTH || mesh_count <= 0 || mesh_count > MESH_DEPTH
        || out_count <= 0 || out_count > OUT_DEPTH || frame_count <= 0 || frame_count > FRAME_DEPTH)
      fail($sformatf("case sizes out of range: %0d pix_in, %0d mesh_in, %0d pix_out beats, %0d frames",
                     pix_count, mesh_count, out_count, frame_count));

    find_file("pix_in.hex", present);
    if (!present) fail("no pix_in.hex");
    find_file("mesh_in.hex", present);
    if (!present) fail("no mesh_in.hex");
    find_file("pix_out.hex", present);
    if (!present) fail("no pix_out.hex");
    find_file("frames.hex", present);
    if (!present) fail("no frames.hex");
    $readmemh(file_of("pix_in.hex"), pix_in_beats);
    $readmemh(file_of("mesh_in.hex"), mesh_in_beats);
    $readmemh(file_of("pix_out.hex"), pix_out_beats);
    $readmemh(file_of("frames.hex"), frame_table);

    for (f = 0; f < frame_count; f = f + 1) begin
      if (pix_in_beats[frame_pix_start(f)][129] !== 1'b1)
        fail($sformatf("frame %0d does not start with a pix_in_tuser[0] beat", f));
      if (frame_width(f) < 64 || frame_width(f) % 16 != 0)
        fail($sformatf("frame %0d has width %0d", f, frame_width(f)));
      if (frame_completes(f) && (frame_out_end(f) - frame_out_start(f)) % (frame_width(f) / 16) != 0)
        fail($sformatf("frame %0d: %0d output beats is not a whole number of lines", f, frame_out_end(f) - frame_out_start(f)));
    end
    if (frame_width(0) != integer'(meta[5]) || frame_border(0) != meta[6][7:0])
      fail("meta.hex disagrees with the first configuration packet");
  endtask

  // Pairing after a core reset, by the tag rule, from the first pixel frame and mesh header read after it.
  task automatic pair_after_reset(input integer pixel_frame, input integer mesh_header, output integer frame,
                                  output reg [15:0] flags);
    reg [7:0] ahead;
    frame = pixel_frame;
    flags = 16'd0;
    while (frame < frame_count && mesh_header < mesh_count && frame_tag(frame) != mesh_in_beats[mesh_header][7:0]) begin
      ahead = mesh_in_beats[mesh_header][7:0] - frame_tag(frame);
      if (ahead >= 8'd1 && ahead <= 8'd127) begin
        flags = flags | 16'h0008;
        frame = frame + 1;
      end else begin
        flags = flags | 16'h0010;
        mesh_header = next_mesh_header(mesh_header);
      end
    end
    if (frame >= frame_count || mesh_header >= mesh_count || !frame_completes(frame) || frame_mesh_start(frame) != mesh_header)
      fail("the case does not fit the reset scenario: no frame pairs after the reset as it did in the model");
  endtask

  task automatic plan_run;
    integer f;
    integer pixel_frame;
    reg [15:0] flags;

    reset_plan = PLAIN;
    if (reset_name == "config")
      reset_plan = CONFIG_CUT;
    else if (reset_name == "first")
      reset_plan = CORE_FIRST;
    else if (reset_name == "shadow")
      reset_plan = SHADOW_CUT;
    else if (reset_name == "core" || (reset_name == "" && test_name == "reset_core"))
      reset_plan = CORE_CUT;
    else if (reset_name == "noc" || (reset_name == "" && test_name == "reset_noc"))
      reset_plan = NOC_CUT;
    else if (reset_name != "")
      fail($sformatf("unknown reset=%s", reset_name));

    in_gap_pct = 0;
    in_burst = 1;
    out_gap_pct = 0;
    out_burst = 1;
    if (test_name == "backpressure") begin
      in_gap_pct = 30;
      in_burst = 4;
      out_gap_pct = 40;
      out_burst = 6;
    end else if (test_name == "stalls_s8") begin
      in_gap_pct = 60;
      in_burst = 24;
      out_gap_pct = 70;
      out_burst = 24;
    end

    line_pace_check = test_name == "workload" && reset_plan == PLAIN;

    pix_limit = pix_count;
    mesh_limit = mesh_count;
    exp_irq_count = 0;
    cut_frame = -1;
    resume_frame = -1;

    if (reset_plan == PLAIN || reset_plan == CORE_FIRST) begin
      for (f = 0; f < frame_count; f = f + 1)
        if (frame_completes(f))
          add_irq(f, frame_status(f));
      if (reset_plan == CORE_FIRST) begin
        pix_limit = 0;
        mesh_limit = 0;
      end
    end else begin
      cut_frame = 0;
      if (!frame_completes(0) || frame_count < ((reset_plan == CONFIG_CUT || reset_plan == SHADOW_CUT) ? 3 : 2))
        fail("the case does not fit the reset scenario: too few frames");
      // The decoder has read the next frame's first beat before the reset in these two.
      pixel_frame = (reset_plan == CONFIG_CUT || reset_plan == SHADOW_CUT) ? 2 : 1;
      pair_after_reset(pixel_frame, frame_mesh_start(1), resume_frame, flags);
      if (reset_plan != NOC_CUT)
        flags = flags | 16'h0004;
      add_irq(resume_frame, frame_status(resume_frame) | flags);
      for (f = resume_frame + 1; f < frame_count; f = f + 1)
        if (frame_completes(f))
          add_irq(f, frame_status(f));
      cut_start = frame_out_start(0);
      cut_end = frame_out_end(0);
      cut_line_beats = frame_width(0) / 16;
      cut_border = frame_border(0);
      if (reset_plan == CORE_CUT || reset_plan == SHADOW_CUT) begin
        pix_limit = frame_pix_start(1);
        mesh_limit = frame_mesh_start(1);
      end else if (reset_plan == CONFIG_CUT)
        pix_limit = frame_pix_start(1) + 4;
      if (reset_plan == SHADOW_CUT)
        pix_limit = pix_limit + packet_beats(1);
    end
    stall_from = (resume_frame < 0) ? 0 : resume_frame;

    cycle_cap = 64'd8 * out_count * 16 + 64'd20 * pix_count + 64'd60000;
  endtask

  // OUTPUT CHECKING
  task automatic check_irq_order(input integer index);
    integer k;
    for (k = 1; k < exp_irq_count; k = k + 1)
      if (index == frame_out_start(exp_irq_frame[k]) && irq_count < k)
        fail($sformatf("first beat of frame %0d came before the irq of frame %0d", exp_irq_frame[k], exp_irq_frame[k - 1]));
  endtask

  task automatic take_exact(input reg [129:0] got);
    reg [129:0] expected;
    integer n;
    if (out_index >= out_count)
      fail($sformatf("pix_out beat %0d beyond the %0d expected", out_index, out_count));
    check_irq_order(out_index);
    expected = pix_out_beats[out_index][129:0];
    if (got !== expected) begin
      n = 0;
      while (n < 15 && got[8*n +: 8] === expected[8*n +: 8])
        n = n + 1;
      fail($sformatf("pix_out %s: expected tuser %0d tlast %0d tdata %032h, got tuser %0d tlast %0d tdata %032h (sample %0d: %0d, not %0d)",
                     beat_place(out_index), expected[129], expected[128], expected[127:0], got[129], got[128], got[127:0],
                     n, got[8*n +: 8], expected[8*n +: 8]));
    end
    out_index = out_index + 1;
  endtask

  // A beat of the frame that a core reset cut: the model's samples, then the border value to the end of the line.
  task automatic take_cut(input reg [129:0] got);
    reg [127:0] model;
    integer position;
    integer column;
    integer n;
    reg [7:0] sample;

    position = out_index - cut_start;
    column = position % cut_line_beats;
    if (got[129] && column == 0 && !cut_border_seen
        && (position != 0 || got === pix_out_beats[frame_out_start(resume_frame)][129:0])) begin
      cutting = 1'b0;
      out_index = frame_out_start(resume_frame);
      take_exact(got);
      return;
    end
    if (out_index >= cut_end)
      fail($sformatf("pix_out beat %0d after every line of the cut frame", out_index));
    model = pix_out_beats[out_index][127:0];
    for (n = 0; n < 16; n = n + 1) begin
      sample = got[8*n +: 8];
      if (!cut_border_seen && sample !== model[8*n +: 8]) begin
        if (sample !== cut_border)
          fail($sformatf("pix_out %s of the cut frame, sample %0d: got %0d, model %0d, border %0d",
                         beat_place(out_index), n, sample, model[8*n +: 8], cut_border));
        if (out_index < cut_kept)
          fail($sformatf("pix_out %s of the cut frame, sample %0d: border %0d in a beat that was in the output FIFO at the reset, model %0d",
                         beat_place(out_index), n, sample, model[8*n +: 8]));
        cut_border_seen = 1'b1;
        if (!cut_logged)
          $display("cut line: border from sample %0d of beat %0d of the line", n, column);
        cut_logged = 1'b1;
      end else if (cut_border_seen && sample !== cut_border)
        fail($sformatf("pix_out %s of the cut frame, sample %0d: got %0d after the cut, not the border %0d",
                       beat_place(out_index), n, sample, cut_border));
    end
    if (got[129] !== (position == 0))
      fail($sformatf("pix_out %s of the cut frame: tuser %0d", beat_place(out_index), got[129]));
    if (got[128] !== (column == cut_line_beats - 1))
      fail($sformatf("pix_out %s of the cut frame: tlast %0d", beat_place(out_index), got[128]));
    out_index = out_index + 1;
    if (cut_border_seen && got[128]) begin
      cutting = 1'b0;
      out_index = frame_out_start(resume_frame);
      $display("cut line closed at output beat %0d", position);
    end else if (out_index == cut_end)
      fail("the frame that the core reset cut came out whole");
  endtask

  // Every tap row is resident after the first line of a frame, so each further line takes W
  // cycles plus its start loss. The slave never stalls in this run.
  task automatic check_line_pace(input reg [129:0] got);
    integer f;
    f = frame_of_beat(out_index);
    if (!line_pace_check || cutting || !got[128] || f < 0)
      return;
    if (out_index - frame_out_start(f) >= frame_width(f) / 16
        && clk_cycle - line_end_cycle > frame_width(f) + LINE_LOSS_LIMIT)
      fail($sformatf("pix_out %s: line took %0d clk cycles, more than W + %0d with every tap row resident",
                     beat_place(out_index), clk_cycle - line_end_cycle, LINE_LOSS_LIMIT));
    line_end_cycle = clk_cycle;
  endtask

  task automatic take_beat(input reg [129:0] got);
    if (out_taken == 0)
      out_first_cycle = clk_cycle;
    out_last_cycle = clk_cycle;
    out_taken = out_taken + 1;
    progress = progress + 1;
    check_line_pace(got);
    if (cutting)
      take_cut(got);
    else
      take_exact(got);
  endtask

  // NOC SIDE SAMPLING
  always @(posedge noc_clk) begin
    if (noc_rst_n !== 1'b1) begin
      if (pix_in_tready !== 1'b0 || mesh_in_tready !== 1'b0 || pix_out_tvalid !== 1'b0)
        fail($sformatf("noc_rst_n is 0 but pix_in_tready %b, mesh_in_tready %b, pix_out_tvalid %b",
                       pix_in_tready, mesh_in_tready, pix_out_tvalid));
      pix_fire = 1'b0;
      mesh_fire = 1'b0;
      out_waiting = 1'b0;
    end else if (reset_done && !finished) begin
      // Both halves of each FIFO are still in reset one cycle after the release.
      if (noc_release_check) begin
        noc_release_check = 1'b0;
        if (pix_in_tready !== 1'b0 || mesh_in_tready !== 1'b0 || pix_out_tvalid !== 1'b0)
          fail($sformatf("first cycle after noc_rst_n: pix_in_tready %b, mesh_in_tready %b, pix_out_tvalid %b",
                         pix_in_tready, mesh_in_tready, pix_out_tvalid));
      end
      if (pix_in_tready !== 1'b0 && pix_in_tready !== 1'b1)
        fail("pix_in_tready unknown");
      if (mesh_in_tready !== 1'b0 && mesh_in_tready !== 1'b1)
        fail("mesh_in_tready unknown");
      if (pix_out_tvalid !== 1'b0 && pix_out_tvalid !== 1'b1)
        fail("pix_out_tvalid unknown");
      pix_fire = pix_in_tvalid && pix_in_tready;
      mesh_fire = mesh_in_tvalid && mesh_in_tready;
      if (pix_fire) begin
        pix_taken = pix_taken + 1;
        progress = progress + 1;
      end
      if (mesh_fire) begin
        mesh_taken = mesh_taken + 1;
        progress = progress + 1;
      end

      if (out_waiting) begin
        if (!pix_out_tvalid)
          fail($sformatf("pix_out_tvalid withdrawn before the handshake of %s", beat_place(out_index)));
        else if ({pix_out_tuser, pix_out_tlast, pix_out_tdata} !== out_held)
          fail($sformatf("pix_out beat changed before its handshake (%s)", beat_place(out_index)));
      end
      if (pix_out_tvalid && !cutting && out_index >= out_count)
        fail("pix_out_tvalid with no beat expected");
      out_waiting = pix_out_tvalid && !pix_out_tready;
      out_held = {pix_out_tuser, pix_out_tlast, pix_out_tdata};
      if (pix_out_tvalid && pix_out_tready)
        take_beat({pix_out_tuser, pix_out_tlast, pix_out_tdata});
    end
  end

  // Once per frame, halfway through its output, the slave stops for stall_cycles.
  task automatic start_stall;
    integer f;
    f = frame_of_beat(out_index);
    if (f > stall_frame && f >= stall_from && out_index >= (frame_out_start(f) + frame_out_end(f)) / 2) begin
      stall_frame = f;
      stall_left = stall_cycles;
      stall_count = stall_count + 1;
      $display("pix_out_tready held low for %0d noc_clk cycles at %s", stall_cycles, beat_place(out_index));
    end
  endtask

  // NOC SIDE DRIVING
  always @(negedge noc_clk) begin
    if (pix_fire) begin
      pix_fire = 1'b0;
      pix_index = pix_index + 1;
      pix_in_tvalid = 1'b0;
    end
    if (mesh_fire) begin
      mesh_fire = 1'b0;
      mesh_index = mesh_index + 1;
      mesh_in_tvalid = 1'b0;
    end

    if (streams_on && !input_hold && noc_rst_n) begin
      if (!pix_in_tvalid && pix_index < pix_limit) begin
        if (pix_gap > 0)
          pix_gap = pix_gap - 1;
        else if (next_random(100) < in_gap_pct)
          pix_gap = next_random(in_burst);
        else
          present_pix();
      end
      if (!mesh_in_tvalid && mesh_index < mesh_limit) begin
        if (mesh_gap > 0)
          mesh_gap = mesh_gap - 1;
        else if (next_random(100) < in_gap_pct)
          mesh_gap = next_random(in_burst);
        else
          present_mesh();
      end
    end

    if (stall_cycles > 0 && stall_left == 0 && !cutting && !out_hold && out_index < out_count)
      start_stall();

    if (stall_left > 0) begin
      stall_left = stall_left - 1;
      pix_out_tready = 1'b0;
    end else if (out_hold)
      pix_out_tready = 1'b0;
    else if (out_gap > 0) begin
      out_gap = out_gap - 1;
      pix_out_tready = 1'b0;
    end else if (next_random(100) < out_gap_pct) begin
      out_gap = next_random(out_burst);
      pix_out_tready = 1'b0;
    end else
      pix_out_tready = 1'b1;
  end

  // CORE SIDE SAMPLING
  always @(posedge clk) begin
    clk_cycle = clk_cycle + 1;
    rst_low_edges = rst_n ? 0 : rst_low_edges + 1;
    noc_low_edges = noc_rst_n ? 0 : noc_low_edges + 1;
    reset_age = (!rst_n || !noc_rst_n) ? 0 : reset_age + 1;

    // irq and status are 0 once either reset has reached the core
    if (rst_low_edges >= 4 || noc_low_edges >= 5) begin
      if (irq !== 1'b0 || status !== 16'd0)
        fail($sformatf("core in reset but irq %b, status %04h", irq, status));
    end

    if (reset_done && !finished) begin
      if ((^{irq, status}) === 1'bx)
        fail($sformatf("irq %b or status %04h unknown", irq, status));
      if (status[7:6] != 2'b00)
        fail($sformatf("status bits 7:6 set (%04h)", status));
      if (pix_taken == 0 && mesh_taken == 0 && status[5])
        fail("status busy before any input beat");

      if (irq) begin
        if (irq_last)
          fail("irq high for more than one cycle");
        else
          check_irq();
        status_ref = status & STATUS_HELD;
      end else if ((status & STATUS_HELD) != status_ref) begin
        if (reset_age < 8 && (status & STATUS_HELD) == 16'd0)
          status_ref = 16'd0;
        else
          fail($sformatf("status changed from %04h to %04h without irq", status_ref, status & STATUS_HELD));
      end
      busy_history = {busy_history[2:0], status[5]};

      if (progress != progress_seen) begin
        progress_seen = progress;
        idle_cycles = 0;
      end else
        idle_cycles = idle_cycles + 1;
      if (idle_cycles > IDLE_LIMIT)
        fail($sformatf("no transfer or irq for %0d clk cycles: pix_in %0d of %0d, mesh_in %0d of %0d, pix_out at %0d of %0d, cutting %0d, irq %0d of %0d",
                       IDLE_LIMIT, pix_index, pix_count, mesh_index, mesh_count, out_index, out_count, cutting,
                       irq_count, exp_irq_count));
      if (clk_cycle > cycle_cap)
        fail($sformatf("run longer than %0d clk cycles", cycle_cap));
    end
    irq_last = irq;
  end

  task automatic check_irq;
    integer f;
    integer remaining;
    progress = progress + 1;
    if (irq_count >= exp_irq_count) begin
      fail($sformatf("irq %0d with status %04h, but only %0d expected", irq_count + 1, status, exp_irq_count));
      return;
    end
    f = exp_irq_frame[irq_count];
    if (irq_count > 0 && exp_irq_status[irq_count][4:0] == 5'd0 && status[4:0] != 5'd0)
      fail($sformatf("irq of frame %0d: status bits 4:0 are %05b for a clean frame, after %05b at the previous irq",
                     f, status[4:0], status_ref[4:0]));
    if (irq_count > 0 && clk_cycle - irq_cycle < longint'(frame_width(f)) * frame_height(f))
      fail($sformatf("irq of frame %0d only %0d clk cycles after the previous one, fewer than its %0d samples",
                     f, clk_cycle - irq_cycle, frame_width(f) * frame_height(f)));
    irq_cycle = clk_cycle;
    if ((status & STATUS_HELD) != (exp_irq_status[irq_count] & STATUS_HELD))
      fail($sformatf("irq of frame %0d: status %04h, expected %04h (bit 5 not compared)", f, status, exp_irq_status[irq_count]));
    if (busy_history == 4'd0)
      fail($sformatf("irq of frame %0d without status busy in the cycles before", f));
    // Only the output FIFO can still hold beats of the frame.
    if (cutting || out_index < frame_out_start(f))
      remaining = frame_out_end(f) - frame_out_start(f);
    else
      remaining = frame_out_end(f) - out_index;
    if (remaining > OUT_FIFO_BEATS)
      fail($sformatf("irq of frame %0d with %0d of its beats not yet on pix_out", f, remaining));
    irq_count = irq_count + 1;
  endtask

  // SEQUENCE
  integer taken_mark;
  integer mesh_mark;
  integer target;

  task automatic clear_run_state;
    reset_done = 1'b0;
    finished = 1'b0;
    streams_on = 1'b0;
    input_hold = 1'b0;
    pix_in_tdata = '0;
    pix_in_tuser = 2'b00;
    pix_in_tlast = 1'b0;
    pix_in_tvalid = 1'b0;
    mesh_in_tdata = '0;
    mesh_in_tuser = 1'b0;
    mesh_in_tlast = 1'b0;
    mesh_in_tvalid = 1'b0;
    pix_out_tready = 1'b0;
    pix_index = 0;
    mesh_index = 0;
    pix_fire = 1'b0;
    mesh_fire = 1'b0;
    pix_taken = 0;
    mesh_taken = 0;
    pix_gap = 0;
    mesh_gap = 0;
    out_hold = 1'b0;
    out_gap = 0;
    out_waiting = 1'b0;
    out_held = '0;
    out_index = 0;
    out_taken = 0;
    cutting = 1'b0;
    cut_border_seen = 1'b0;
    noc_release_check = 1'b0;
    cut_kept = 0;
    cut_logged = 1'b0;
    stall_left = 0;
    stall_frame = -1;
    stall_count = 0;
    out_first_cycle = 0;
    out_last_cycle = 0;
    line_pace_check = 1'b0;
    line_end_cycle = 0;
    irq_count = 0;
    irq_cycle = 0;
    irq_last = 1'b0;
    status_ref = 16'd0;
    busy_history = 4'd0;
    reset_age = 0;
    clk_cycle = 0;
    cycle_cap = 64'd1000000;
    progress = 0;
    progress_seen = 0;
    idle_cycles = 0;
  endtask

  // Both clocks return to their phase at time 0 once every lcm of their periods. A scenario
  // starts at such a point, after the noc_clk edge at NOC_PHASE, so that it sees the same clock
  // edges and draws the same random gaps and stalls as in a run of its own.
  // The period comes from the plusarg again, since the clock block may not have set clk_period
  // yet at time 0, and gate-level runs start the bench's variables at random values.
  task automatic wait_for_start;
    real period_ns;
    longint clk_ps;
    longint noc_ps;
    longint a;
    longint b;
    longint remainder;
    longint repeat_ps;
    longint now_ps;
    longint start_ps;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk_ps = longint'(period_ns * 1000.0);
    noc_ps = longint'(NOC_PERIOD * 1000.0);
    a = clk_ps;
    b = noc_ps;
    while (b != 0) begin
      remainder = a % b;
      a = b;
      b = remainder;
    end
    repeat_ps = clk_ps / a * noc_ps;

    now_ps = longint'($realtime * 1000.0);
    start_ps = (now_ps + repeat_ps - START_PS - 1) / repeat_ps * repeat_ps + START_PS;
    #((start_ps - now_ps) / 1000.0);
  endtask

  function automatic reg is_number(input string text);
    integer i;
    is_number = text.len() > 0;
    for (i = 0; i < text.len(); i = i + 1)
      if (text.getc(i) < "0" || text.getc(i) > "9")
        is_number = 1'b0;
  endfunction

  task automatic apply_setting(input string setting);
    integer equals;
    string key;
    string value;

    equals = 0;
    while (equals < setting.len() && setting.getc(equals) != "=")
      equals = equals + 1;
    key = setting.substr(0, equals - 1);
    value = (equals < setting.len() - 1) ? setting.substr(equals + 1, setting.len() - 1) : "";

    if (key == "reset")
      reset_name = value;
    else if (key != "seed" && key != "cut_beat" && key != "stall")
      fail($sformatf("unknown setting %s", setting));
    else if (!is_number(value))
      fail($sformatf("setting %s is not a number", setting));
    else if (key == "seed")
      seed = value.atoi();
    else if (key == "cut_beat")
      cut_beat = value.atoi();
    else
      stall_cycles = value.atoi();
  endtask

  // Settings given as plusargs of their own come after the name, so the scenario's own ones win.
  task automatic parse_scenario(input string entry);
    integer colon;
    integer start;
    integer i;

    colon = 0;
    while (colon < entry.len() && entry.getc(colon) != ":")
      colon = colon + 1;
    test_name = entry.substr(0, colon - 1);
    run_name = {test_name, default_settings, (colon < entry.len()) ? entry.substr(colon, entry.len() - 1) : ""};
    if (test_name == "")
      fail($sformatf("scenario \"%s\" has no case name", entry));

    seed = 1;
    reset_name = "";
    cut_beat = 0;
    stall_cycles = 0;
    start = test_name.len() + 1;
    for (i = start; i <= run_name.len(); i = i + 1)
      if (i == run_name.len() || run_name.getc(i) == ":") begin
        if (i > start)
          apply_setting(run_name.substr(start, i - 1));
        start = i + 1;
      end
  endtask

  task play_scenario(input string entry);
    parse_scenario(entry);
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0)
      random_state = 32'h1;

    read_case();
    plan_run();
    $display("scenario %s: %0d pix_in, %0d mesh_in, %0d pix_out beats, %0d frames, %0d irqs expected, seed %0d",
             run_name, pix_count, mesh_count, out_count, frame_count, exp_irq_count, seed);

    // reset release, noc_rst_n first
    repeat (16) @(negedge clk);
    @(negedge noc_clk);
    noc_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    reset_done = 1'b1;
    repeat (4) @(negedge noc_clk);
    streams_on = 1'b1;

    case (reset_plan)
      CORE_CUT, SHADOW_CUT: begin
        // Hold the output while its first frame is partly out, then reset the core alone. With
        // cut_beat the slave stops OUT_FIFO_BEATS short of that beat of a line a third of the way in.
        if (cut_beat > 0) begin
          if (cut_beat <= OUT_FIFO_BEATS || cut_beat >= cut_line_beats)
            fail($sformatf("cut_beat=%0d does not fit a line of %0d beats", cut_beat, cut_line_beats));
          target = cut_start + (cut_end - cut_start) / cut_line_beats / 3 * cut_line_beats + cut_beat - OUT_FIFO_BEATS;
        end else
          target = cut_start + (cut_end - cut_start) / 3 + 3;
        while (out_taken < target) @(negedge noc_clk);
        out_hold = 1'b1;
        pix_out_tready = 1'b0;
        repeat (300) @(negedge clk);
        if (pix_index != pix_limit || irq_count != 0)
          fail("the reset scenario was not reached: first frame input not complete or frame already done");
        // Every tap row is resident by now, so the output FIFO has filled behind the slave.
        if (!pix_out_tvalid)
          fail("no beat offered after 300 clk cycles of back-pressure");
        cut_kept = out_index + OUT_FIFO_BEATS;
        $display("core reset with %s next on pix_out and the output FIFO full", beat_place(out_index));
        rst_n = 1'b0;
        cutting = 1'b1;
        // Offer the next frame only once the core is in reset, so no beat of it is read before.
        repeat (4) @(negedge clk);
        taken_mark = pix_taken;
        mesh_mark = mesh_taken;
        pix_limit = pix_count;
        mesh_limit = mesh_count;
        repeat (16) @(negedge clk);
        if (pix_taken - taken_mark != IN_FIFO_BEATS)
          fail($sformatf("an empty pixel FIFO took %0d beats during a core reset, not %0d", pix_taken - taken_mark, IN_FIFO_BEATS));
        if (mesh_taken - mesh_mark > IN_FIFO_BEATS)
          fail($sformatf("the mesh FIFO took %0d beats during a core reset", mesh_taken - mesh_mark));
        if (!pix_in_tvalid)
          fail("no pixel beat offered at the end of the core reset");
        rst_n = 1'b1;
        repeat (60) @(negedge clk);
        out_hold = 1'b0;
      end

      CORE_FIRST: begin
        repeat (30) @(negedge clk);
        rst_n = 1'b0;
        repeat (12) @(negedge clk);
        // The first beats go out in the same instant as the release.
        rst_n = 1'b1;
        pix_limit = pix_count;
        mesh_limit = mesh_count;
        present_pix();
        present_mesh();
      end

      NOC_CUT: begin
        target = cut_start + (cut_end - cut_start) * 2 / 5;
        while (out_taken < target) @(negedge noc_clk);
        if (irq_count != 0)
          fail("the reset scenario was not reached: first frame already done");
        noc_rst_n = 1'b0;
        input_hold = 1'b1;
        pix_in_tvalid = 1'b0;
        mesh_in_tvalid = 1'b0;
        out_index = frame_out_start(resume_frame);
        repeat (12) @(negedge noc_clk);
        noc_rst_n = 1'b1;
        noc_release_check = 1'b1;
        pix_index = frame_pix_start(resume_frame);
        mesh_index = frame_mesh_start(resume_frame);
        present_pix();
        present_mesh();
        input_hold = 1'b0;
      end

      CONFIG_CUT: begin
        // Stop inside the second configuration packet until the decoder has read its first beats.
        while (pix_index < pix_limit) @(negedge noc_clk);
        repeat (64) @(negedge noc_clk);
        @(negedge clk);
        if (irq_count != 0)
          fail("the reset scenario was not reached: first frame already done");
        rst_n = 1'b0;
        cutting = 1'b1;
        pix_limit = pix_count;
        repeat (3) @(negedge clk);
        taken_mark = pix_taken;
        mesh_mark = mesh_taken;
        repeat (13) @(negedge clk);
        if (pix_taken - taken_mark > IN_FIFO_BEATS || mesh_taken - mesh_mark > IN_FIFO_BEATS)
          fail($sformatf("FIFOs took %0d pixel and %0d mesh beats during a core reset", pix_taken - taken_mark, mesh_taken - mesh_mark));
        rst_n = 1'b1;
      end

      default: ;
    endcase

    while (cutting || out_index < out_count || irq_count < exp_irq_count || pix_index < pix_count || mesh_index < mesh_count)
      @(negedge clk);

    // quiet tail: no beat, no irq, engine idle
    repeat (300) @(negedge clk);
    if (status[5])
      fail("status busy after the last frame");
    if (irq_count != exp_irq_count)
      fail($sformatf("%0d irqs for %0d completed frames", irq_count, exp_irq_count));
    if (stall_cycles > 0 && stall_count != exp_irq_count)
      fail($sformatf("the slave stalled in %0d frames, not in each of the %0d that completed", stall_count, exp_irq_count));
    finished = 1'b1;
    if (!failed && test_name == "workload") begin
      if (out_last_cycle <= out_first_cycle)
        fail("no cycles between the first and the last output beat");
      $display("FIGURE output_samples_per_kcycle %0d", longint'(out_taken) * 16 * 1000 / (out_last_cycle - out_first_cycle));
      $display("FIGURE cycles %0d", out_last_cycle - out_first_cycle);
    end
    if (!failed)
      $display("scenario %s passed: %0d output beats, %0d irqs, clk cycles from first to last beat %0d", run_name,
               out_taken, irq_count, out_last_cycle - out_first_cycle);
  endtask

  // Every scenario of the list starts from both resets, as at power-up.
  initial begin
    string list;
    string setting;
    integer start;
    integer i;

    failed = 1'b0;
    run_name = "";
    rst_n = 1'b0;
    noc_rst_n = 1'b0;
    rst_low_edges = 0;
    noc_low_edges = 0;
    clear_run_state();

    if (!$value$plusargs("test=%s", list))
      list = "";
    default_settings = "";
    if ($value$plusargs("reset=%s", setting))
      default_settings = {default_settings, ":reset=", setting};
    if ($value$plusargs("cut_beat=%s", setting))
      default_settings = {default_settings, ":cut_beat=", setting};
    if ($value$plusargs("stall=%s", setting))
      default_settings = {default_settings, ":stall=", setting};
    if ($value$plusargs("seed=%s", setting))
      default_settings = {default_settings, ":seed=", setting};

    start = 0;
    for (i = 0; i <= list.len(); i = i + 1)
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > start)
          scenario_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    if (scenario_names.size() == 0)
      fail("no +test=NAME");

    for (scenario_index = 0; scenario_index < scenario_names.size() && !failed; scenario_index = scenario_index + 1) begin
      rst_n = 1'b0;
      noc_rst_n = 1'b0;
      wait_for_start();
      clear_run_state();
      play_scenario(scenario_names[scenario_index]);
    end

    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
