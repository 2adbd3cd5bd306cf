// ============================================================================
// dbe_top_tb.sv : self-checking testbench of the engine
// ============================================================================

module dbe_top_tb;

  import dbe_tb_ref_pkg::*;

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic [31:0]  s_pix_tdata;
  logic         s_pix_tvalid;
  logic         s_pix_tready;
  logic         s_pix_tlast;
  logic [1:0]   s_pix_tuser;
  logic [159:0] m_dose_tdata;
  logic         m_dose_tvalid;
  logic         m_dose_tready;
  logic         m_dose_tlast;
  logic [1:0]   m_dose_tuser;
  logic         expose_en;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_sdi;
  logic         ring_sdo;
  logic         ring_shift;
  logic         ring_update;

  dbe_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_pix_tdata   (s_pix_tdata),
    .s_pix_tvalid  (s_pix_tvalid),
    .s_pix_tready  (s_pix_tready),
    .s_pix_tlast   (s_pix_tlast),
    .s_pix_tuser   (s_pix_tuser),
    .m_dose_tdata  (m_dose_tdata),
    .m_dose_tvalid (m_dose_tvalid),
    .m_dose_tready (m_dose_tready),
    .m_dose_tlast  (m_dose_tlast),
    .m_dose_tuser  (m_dose_tuser),
    .expose_en     (expose_en),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_sdi      (ring_sdi),
    .ring_sdo      (ring_sdo),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string  test;
  int     seed;
  int     errors;
  string  first_error;
  longint cycle;
  longint cycle_limit;
  bit     finishing;

  function automatic void fail(string message);
    if (errors == 0)
      first_error = message;
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("CHECK %s", message);
  endfunction

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s, first: %s", errors, test, first_error);
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Set at their declaration, so a netlist run from a random start never
  // sees an undefined period
  real clk_period  = 0.889;
  real clk_low     = 0.445;
  real clk_high    = 0.444;
  real ring_period = 0.7;
  bit  clocks_on   = 1'b0;
  bit  ring_locked = 1'b0;
  real clk_rise    = 0.0;

  initial begin
    clk = 1'b0;
    wait (clocks_on);
    forever begin
      #(clk_low);
      clk      = 1'b1;
      clk_rise = $realtime;
      #(clk_high) clk = 1'b0;
    end
  end

  // While locked, every rising edge of ring_clk comes 0.3 clk periods after
  // a rising edge of clk. No edge of the two clocks then coincides, so the
  // request synchronizer captures at the next clk edge in every simulator.
  initial begin
    ring_clk = 1'b0;
    wait (clocks_on);
    forever begin
      #(ring_period / 2.0);
      if (ring_locked) begin
        @(posedge clk);
        #(0.3 * clk_period);
      end
      ring_clk = 1'b1;
      #(ring_period / 2.0) ring_clk = 1'b0;
    end
  end

  // Last rising edge of ring_clk, as the clk edge before it, and the step
  // from the one before
  longint ring_rise_cycle = 0;
  longint ring_step       = 0;

  always @(posedge ring_clk) begin
    ring_step       = cycle - ring_rise_cycle;
    ring_rise_cycle = cycle;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    bit [31:0] data;
    bit        last;
    bit [1:0]  user;
    int        gap;
  } pix_beat_t;

  dbe_tb_reference reference;
  dbe_tb_swath     open_swath;
  dbe_tb_swath     expect_q [$];
  dbe_tb_swath     history  [$];
  pix_beat_t       pix_q    [$];
  int              swath_count;
  bit              judge;

  // Stream drivers
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LATE   = 2;
  localparam int READY_HELD   = 3;

  int     bubble_pct;
  int     ready_mode;
  int     ready_pct;
  longint ready_low_from;
  bit     expose_random;
  int     expose_pct;
  int     gap_left;
  bit     hold_valid;
  bit     withdraw;
  bit     ready_level;

  // Core reset, sequenced by the clock process
  int reset_request;
  int reset_left;
  int reset_low_edges;
  int reset_high_edges;
  int first_after_reset;

  // Exposure windows
  int expose_low_edges;
  int window_out;
  int window_in;

  // Counts and figures
  longint beats_checked;
  longint beats_in;
  longint beats_discarded;
  int     swaths_checked;
  int     prefixes_checked;
  longint first_out_cycle;
  longint last_out_cycle;
  longint outs_counted;
  bit     count_throughput;
  int     latency_min;
  int     latency_max;
  bit     latency_exact;
  bit     framing_expected;
  longint framing_cycle;
  bit     strict_prefix;

  // Saturation boundaries
  bit         saturation_watch;
  bit [7:0]   saturation_seen [2][4][SEG_PX];
  bit         truncation_seen [2][4][SEG_PX];

  // Dose transfer cycles, while record_out is set
  bit         record_out;
  longint     out_cycles [$];

  // Model vectors
  bit         model_check;
  int         model_out_index;
  int         model_out_count;
  bit [24:0]  model_ring [0:1023];
  bit [35:0]  model_in   [0:16383];
  bit [163:0] model_out  [0:8191];

  // ==========================================================================
  // Dose check
  // ==========================================================================

  function automatic bit beat_matches(dbe_tb_swath swath, int index, dose_beat_t data,
                                      bit commit, output string why);
    window_t  pixels;
    outside_t outside;
    longint   producer;
    longint   lookup_edge;

    why = "";
    swath.window(index, pixels, outside);
    if (swath.read_ahead) begin
      why = $sformatf("swath %0d line %0d segment %0d left before its input arrived",
                      swath.id, index / SEGMENTS, index % SEGMENTS);
      return 0;
    end

    // An output transfer 12 edges after the producer's input transfer had
    // no stall in between, so the lookup register loaded at edge 8
    producer    = swath.producer_time(index);
    lookup_edge = -1;
    if (index + CENTER_DELAY < swath.times.size() && cycle - producer == 12)
      lookup_edge = producer + 8;

    for (int k = 0; k < SEG_PX; k++) begin
      scan_t scan;
      int    expected;
      scan = scan_window(pixels, outside, k);
      if (!reference.check_pixel(scan, int'(data[5*k +: 5]), producer, lookup_edge, k, commit, expected)) begin
        why = $sformatf("swath %0d line %0d segment %0d pixel %0d: dose %0d, expected %0d (%s)",
                        swath.id, index / SEGMENTS, index % SEGMENTS, k, data[5*k +: 5], expected,
                        reference.lookups_text(scan));
        if (lookup_edge >= 0)
          why = {why, $sformatf(", lookup at edge %0d", lookup_edge)};
        if (reference.config_land >= 0)
          why = {why, $sformatf(", configuration landing at edge %0d", reference.config_land)};
        return 0;
      end
      if (commit && saturation_watch)
        watch_saturation(scan, k);
    end
    return 1;
  endfunction

  // Sums at the saturation boundaries seen by each pixel of a segment, by
  // pixel value, enable pair ({orth_enable, diag_enable}) and pixel: bits 0
  // to 5 for sums of -1, 0, 1, 30, 31 and 32, bit 6 for a bias total of -33
  // or less and bit 7 for one of 32 or more. The tables and configuration
  // stay fixed while this runs.
  localparam int SATURATION_SUMS [6] = '{-1, 0, 1, 30, 31, 32};

  function automatic void watch_saturation(scan_t scan, int k);
    int      bias [8];
    int      diag_sum;
    int      total;
    int      sum;
    int      enables;
    config_t setting;
    lookup_t entry;

    setting = reference.config_old;
    for (int ray = 0; ray < 8; ray++) begin
      entry     = scan.lookup[ray];
      bias[ray] = entry.hit ? reference.entry_old[entry.index][entry.width_bin][entry.gap_bin] : 0;
    end
    total   = total_of(scan, setting, bias, diag_sum);
    sum     = total + (scan.value ? int'(setting.base_line) : int'(setting.base_space));
    enables = {setting.orth_enable, setting.diag_enable};

    for (int b = 0; b < 6; b++)
      if (sum == SATURATION_SUMS[b])
        saturation_seen[scan.value][enables][k][b] = 1;
    if (total <= -33)
      saturation_seen[scan.value][enables][k][6] = 1;
    if (total >= 32)
      saturation_seen[scan.value][enables][k][7] = 1;

    // Floor of a negative diagonal term next to 0
    if (diag_sum < 0 && diag_sum % 4 != 0 && sum >= -1 && sum <= 1)
      truncation_seen[scan.value][enables][k] = 1;
  endfunction

  function automatic void retire_head();
    dbe_tb_swath swath;
    swath = expect_q.pop_front();
    if (swath.aborted || swath.cut) begin
      prefixes_checked++;
      if (swath.aborted)
        note($sformatf("swath %0d aborted after %0d input beats: %0d dose beats delivered, %0d to %0d allowed",
                       swath.id, swath.beats, swath.out, swath.min_out, swath.max_out));
      if (swath.out < swath.min_out)
        fail($sformatf("swath %0d gave %0d dose beats before its abort, expected at least %0d",
                       swath.id, swath.out, swath.min_out));
    end else begin
      swaths_checked++;
    end
  endfunction

  function automatic void retire_finished();
    while (expect_q.size() > 0 && expect_q[0].all_out())
      retire_head();
  endfunction

  function automatic void check_output(dose_beat_t data, bit last, bit [1:0] user);
    dbe_tb_swath swath;
    int          index;
    bit [1:0]    want_user;
    bit          want_last;
    string       why;
    int          latency;

    // An aborted or cut stream ends where the next swath's first beat comes
    retire_finished();
    forever begin
      if (expect_q.size() == 0) begin
        fail($sformatf("dose beat with no swath due (tuser %b tlast %b)", user, last));
        return;
      end
      swath = expect_q[0];
      if ((swath.aborted || swath.cut) && user[0] &&
          (swath.out > 0 || (expect_q.size() > 1 && !beat_matches(swath, 0, data, 0, why)))) begin
        retire_head();
        continue;
      end
      break;
    end

    // Markers
    index        = swath.out;
    want_user[0] = index == 0;
    want_user[1] = swath.ended && index == swath.max_out - 1;
    want_last    = index % SEGMENTS == SEGMENTS - 1;
    if (user != want_user || last != want_last)
      fail($sformatf("swath %0d line %0d segment %0d: tuser %b tlast %b, expected tuser %b tlast %b",
                     swath.id, index / SEGMENTS, index % SEGMENTS, user, last, want_user, want_last));

    // Doses
    if (!beat_matches(swath, index, data, 1, why))
      fail(why);

    // Latency from the pixel's own input transfer
    latency = int'(cycle - swath.input_time(index));
    if (index == 0)
      swath.first_latency = latency;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (latency_exact && latency != LATENCY)
      fail($sformatf("swath %0d line %0d segment %0d: latency %0d cycles, expected %0d",
                     swath.id, index / SEGMENTS, index % SEGMENTS, latency, LATENCY));

    swath.out++;
    beats_checked++;
    retire_finished();
  endfunction

  // ==========================================================================
  // Framing of the input stream
  // ==========================================================================

  function automatic void start_swath(bit [31:0] data);
    open_swath = new(swath_count);
    swath_count++;
    open_swath.add_beat(data, cycle);
    history.push_back(open_swath);
    expect_q.push_back(open_swath);
  endfunction

  function automatic void take_input(bit [31:0] data, bit last, bit [1:0] user);
    int segment;
    bit framed;

    beats_in++;

    // Between swaths
    if (open_swath == null) begin
      if (user[0] && (last || user[1]))
        fail("bench: the stimulus holds a swath start with tlast or tuser[1]");
      if (user[0])
        start_swath(data);
      else
        beats_discarded++;
      return;
    end

    // In a swath
    segment = open_swath.beats % SEGMENTS;
    framed  = !user[0] && last == (segment == SEGMENTS - 1) && (!user[1] || segment == SEGMENTS - 1);
    if (framed) begin
      open_swath.add_beat(data, cycle);
      if (user[1]) begin
        open_swath.end_normally();
        open_swath = null;
      end
      return;
    end

    // Framing error
    framing_expected = 1;
    framing_cycle    = cycle;
    open_swath.end_early(0);
    if (strict_prefix) begin
      // The beats of the last nine advances, in the registers of edges 2 to
      // 10, are dropped and every earlier one is delivered, whatever the
      // output register and its skid hold at the time.
      open_swath.max_out = (open_swath.max_out > 9) ? open_swath.max_out - 9 : 0;
      open_swath.min_out = open_swath.max_out;
    end
    open_swath = null;
    if (user[0] && !last && !user[1])
      start_swath(data);
    else
      beats_discarded++;
  endfunction

  // A core reset ends every stream in flight
  function automatic void cut_all();
    open_swath = null;
    foreach (expect_q[k]) begin
      if (!expect_q[k].closed)
        expect_q[k].end_early(1);
      expect_q[k].cut = 1;
    end
  endfunction

  function automatic void drop_cut();
    while (expect_q.size() > 0 && expect_q[0].cut)
      retire_head();
  endfunction

  // ==========================================================================
  // Clock process: monitors, checks and drivers
  // ==========================================================================

  always @(posedge clk) begin
    bit moved_in;
    bit moved_out;

    cycle++;
    if (cycle > cycle_limit && !finishing) begin
      fail($sformatf("watchdog: no verdict after %0d cycles", cycle_limit));
      finish_run();
    end

    // Core reset, in edges as the engine samples rst_n
    if (!rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
    end else begin
      reset_high_edges++;
    end
    if (!rst_n && reset_low_edges >= 4)
      judge = 1;

    moved_in  = judge && s_pix_tvalid && s_pix_tready;
    moved_out = judge && m_dose_tvalid && m_dose_tready;

    // Input transfers. A beat within the reset latency is lost.
    if (moved_in) begin
      if (!rst_n) begin
        if (reset_low_edges >= 4)
          fail($sformatf("s_pix transfer %0d edges after rst_n fell", reset_low_edges));
      end else begin
        if (reset_high_edges < 4)
          fail($sformatf("s_pix transfer at edge %0d after rst_n rose, before the fourth", reset_high_edges));
        if (first_after_reset < 0)
          first_after_reset = reset_high_edges;
        take_input(s_pix_tdata, s_pix_tlast, s_pix_tuser);
        if (expose_low_edges >= 1 && open_swath != null && !s_pix_tuser[0])
          window_in++;
      end
    end
    if (judge && !rst_n && reset_low_edges >= 4 && m_dose_tvalid)
      fail($sformatf("m_dose_tvalid high %0d edges after rst_n fell", reset_low_edges));

    // Output transfers
    if (moved_out) begin
      if (record_out)
        out_cycles.push_back(cycle);
      if (rst_n || reset_low_edges < 4)
        check_output(m_dose_tdata, m_dose_tlast, m_dose_tuser);
      if (model_check) begin
        if (model_out_index >= model_out_count)
          fail("model: more dose beats than the model gives");
        else if ({m_dose_tuser, m_dose_tlast, m_dose_tdata} != model_out[model_out_index][162:0])
          fail($sformatf("model: beat %0d differs from the model: %h, model %h", model_out_index,
                         {m_dose_tuser, m_dose_tlast, m_dose_tdata}, model_out[model_out_index][162:0]));
        model_out_index++;
      end
      if (count_throughput) begin
        if (outs_counted == 0)
          first_out_cycle = cycle;
        last_out_cycle = cycle;
        outs_counted++;
      end
      if (expose_low_edges >= 1)
        window_out++;
    end

    // One cycle after expose_en falls nothing advances. The output register
    // and the skid may still hand over two beats, and the pin register, its
    // skid and the input register take three.
    if (window_out > 2)
      fail($sformatf("%0d dose beats left after expose_en fell", window_out));
    if (window_in > 3)
      fail($sformatf("%0d swath beats entered after expose_en fell", window_in));
    if (!expose_en) begin
      expose_low_edges++;
    end else begin
      expose_low_edges = 0;
      window_out       = 0;
      window_in        = 0;
    end

    // Core reset sequencing
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
        drop_cut();
        first_after_reset = -1;
      end
    end else if (reset_request > 0) begin
      rst_n <= 1'b0;
      reset_low_edges = 0;
      reset_left      = reset_request;
      reset_request   = 0;
      cut_all();
    end

    // Pixel stream
    if (withdraw && !moved_in) begin
      withdraw = 0;
      present_idle();
    end else if (moved_in || !s_pix_tvalid) begin
      if (pix_q.size() > 0 && gap_left < 0)
        gap_left = pix_q[0].gap;
      if (pix_q.size() > 0 && gap_left > 0) begin
        gap_left--;
        present_idle();
      end else if (pix_q.size() > 0 && (hold_valid || $urandom_range(99) >= bubble_pct)) begin
        pix_beat_t beat;
        beat = pix_q.pop_front();
        s_pix_tvalid <= 1'b1;
        s_pix_tdata  <= beat.data;
        s_pix_tlast  <= beat.last;
        s_pix_tuser  <= beat.user;
        gap_left = -1;
      end else begin
        present_idle();
      end
    end

    // Formatter
    case (ready_mode)
      READY_HIGH:   m_dose_tready <= !(ready_low_from >= 0 && cycle >= ready_low_from &&
                                       cycle <= ready_low_from + 1);
      READY_RANDOM: m_dose_tready <= $urandom_range(99) < ready_pct;
      READY_HELD:   m_dose_tready <= ready_level;
      default: begin
        // Raised only once valid is seen, and dropped after every transfer
        if (!m_dose_tvalid || moved_out)
          m_dose_tready <= 1'b0;
        else
          m_dose_tready <= m_dose_tready || ($urandom_range(99) < ready_pct);
      end
    endcase

    // Exposure enable
    if (!expose_random)
      expose_en <= 1'b1;
    else if (expose_en)
      expose_en <= $urandom_range(99) < expose_pct;
    else
      expose_en <= $urandom_range(99) < 40;
  end

  // Data and markers are random while tvalid is low
  function automatic void present_idle();
    s_pix_tvalid <= 1'b0;
    s_pix_tdata  <= $urandom;
    s_pix_tlast  <= 1'($urandom_range(1));
    s_pix_tuser  <= 2'($urandom_range(3));
  endfunction

  // ==========================================================================
  // Stream rules on m_dose
  // ==========================================================================

  property dose_held;
    @(posedge clk) disable iff (!rst_n || !judge)
      m_dose_tvalid && !m_dose_tready |=>
        m_dose_tvalid && $stable(m_dose_tdata) && $stable(m_dose_tlast) && $stable(m_dose_tuser);
  endproperty

  assert property (dose_held)
    else fail("m_dose changed or dropped tvalid while tready was low");

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void queue_beat(bit [31:0] data, bit last, bit [1:0] user, int gap);
    pix_beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.user = user;
    beat.gap  = gap;
    pix_q.push_back(beat);
  endfunction

  function automatic void queue_swath(line_t lines [$], int gap);
    for (int line = 0; line < lines.size(); line++)
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        bit [1:0] user;
        user[0] = line == 0 && segment == 0;
        user[1] = line == lines.size() - 1 && segment == SEGMENTS - 1;
        queue_beat(lines[line][SEG_PX*segment +: SEG_PX], segment == SEGMENTS - 1, user,
                   (line == 0 && segment == 0) ? gap : 0);
      end
  endfunction

  function automatic void random_swath(int count, int max_run, ref line_t lines [$]);
    line_t line;
    lines.delete();
    line = random_line('0, max_run);
    for (int k = 0; k < count; k++) begin
      line = random_line(line, max_run);
      lines.push_back(side_line(line, k));
    end
  endfunction

  // Two fields of stripes in random surroundings
  function automatic void bin_swath(int count, ref line_t lines [$]);
    line_t stripes;
    line_t noise;
    lines.delete();
    stripes = bin_pattern_line(40) | (bin_pattern_line(40) << 1200);
    noise   = random_line('0, 9);
    for (int k = 0; k < count; k++) begin
      line_t line;
      noise = random_line(noise, 9);
      line  = noise;
      for (int column = 30; column < 460; column++)
        line[column] = stripes[column];
      for (int column = 1230; column < 1660; column++)
        line[column] = stripes[column];
      lines.push_back(side_line(line, k));
    end
  endfunction

  task automatic wait_done(int limit);
    int waited;
    waited = 0;
    while (!(pix_q.size() == 0 && !s_pix_tvalid && open_swath == null && expect_q.size() == 0)) begin
      @(posedge clk);
      retire_finished();
      waited++;
      if (waited > limit) begin
        fail($sformatf("stream did not drain in %0d cycles: %0d beats queued, %0d swaths owed, head swath %0d at beat %0d of %0d",
                       limit, pix_q.size(), expect_q.size(),
                       expect_q.size() > 0 ? expect_q[0].id : -1,
                       expect_q.size() > 0 ? expect_q[0].out : -1,
                       expect_q.size() > 0 ? expect_q[0].max_out : -1));
        return;
      end
    end
  endtask

  task automatic wait_input_done(int limit);
    int waited;
    waited = 0;
    while (pix_q.size() > 0 || s_pix_tvalid) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("input did not drain in %0d cycles", limit));
        return;
      end
    end
  endtask

  // Until the head swath has given more than count dose beats
  task automatic wait_out(int count);
    while (!(expect_q.size() > 0 && expect_q[0].out > count))
      @(posedge clk);
  endtask

  task automatic wait_queue_below(int count);
    while (pix_q.size() >= count)
      @(posedge clk);
  endtask

  task automatic core_reset(int length);
    reset_request = length;
    wait (reset_left > 0);
    wait (reset_left == 0);
    cycles(6);
  endtask

  // ==========================================================================
  // Configuration ring
  // ==========================================================================

  longint update_cycle;

  // Inputs change at the falling edge, ring_sdo is read there
  task automatic ring_cycle(bit shift, bit update, bit data, output bit out);
    @(negedge ring_clk);
    out         = ring_sdo;
    ring_shift  = shift;
    ring_update = update;
    ring_sdi    = data;
  endtask

  task automatic ring_idle(int count);
    bit unused;
    for (int k = 0; k < count; k++)
      ring_cycle(0, 0, 0, unused);
  endtask

  task automatic ring_shift_word(bit [23:0] word, output bit [23:0] previous);
    for (int k = 0; k < 24; k++)
      ring_cycle(1, 0, word[k], previous[k]);
  endtask

  task automatic ring_send(bit [23:0] word, output bit [23:0] previous);
    bit unused;
    ring_shift_word(word, previous);
    ring_cycle(0, 1, 0, unused);
    @(posedge ring_clk);
    update_cycle = cycle;
    ring_cycle(0, 0, 0, unused);
  endtask

  // 30 ring cycles a command
  task automatic ring_write(bit [23:0] word);
    bit [23:0] unused;
    ring_send(word, unused);
    ring_idle(4);
  endtask

  // Status as a no-operation update captures it
  task automatic ring_status(output status_t status);
    bit [23:0] word;
    ring_send(CMD_NOOP, word);
    ring_shift_word(CMD_NOOP, word);
    ring_idle(1);
    status = decode_status(word);
  endtask

  task automatic check_status(string when, bit framing, bit refused);
    status_t status;
    ring_status(status);
    if (status.framing_error != framing || status.update_refused != refused ||
        status.transfer_open || status.bin_count != 4'(BINS) || !status.upper_zero)
      fail($sformatf("status %s: framing_error %b update_refused %b transfer_open %b bins %0d upper bits zero %b, expected %b %b 0 %0d 1",
                     when, status.framing_error, status.update_refused, status.transfer_open,
                     status.bin_count, status.upper_zero, framing, refused, BINS));
    else
      note($sformatf("status %s: framing_error %b update_refused %b bins %0d", when, framing, refused, BINS));
  endtask

  // Cycles after an update by which the core has applied it
  function automatic longint settle_cycles();
    return longint'($ceil(16.0 * ring_period / clk_period)) + 24;
  endfunction

  function automatic config_t random_config(bit orth, bit diag);
    config_t value;
    value.base_line   = 5'($urandom_range(26, 8));
    value.base_space  = 5'($urandom_range(14, 1));
    value.orth_enable = orth;
    value.diag_enable = diag;
    return value;
  endfunction

  function automatic int other_bias(int t, int w, int g);
    return ((reference.entry_new[t][w][g] + 32 + $urandom_range(40, 7)) % 64) - 32;
  endfunction

  // Configuration and every table entry, while no stream runs. Entry 0 of
  // table 0 is never 0, so a cleared word applied there would show.
  task automatic load_tables(int spread);
    config_t value;
    value = random_config(1, 1);
    ring_write(cmd_config(value));
    reference.set_config(value);
    for (int t = 0; t < TABLES; t++)
      for (int w = 0; w < BINS; w++)
        for (int g = 0; g < BINS; g++) begin
          int bias;
          bias = $urandom_range(2 * spread, 0) - spread;
          if ($urandom_range(9) == 0)
            bias = $urandom_range(63, 0) - 32;
          if (t == 0 && w == 0 && g == 0 && bias == 0)
            bias = 5;
          ring_write(cmd_table(t, w, g, bias));
          reference.set_entry(t, w, g, bias);
        end
    check_status("after loading", 0, 0);
  endtask

  // Writes while the stream runs. A dose may show the old or the new value
  // until the write must have landed.
  task automatic write_entry_live(int t, int w, int g, int bias);
    if (!reference.write_entry(t, w, g, bias, -1))
      fail("bench: two open writes to one entry");
    ring_write(cmd_table(t, w, g, bias));
    reference.entry_due_at(t, w, g, update_cycle + settle_cycles());
  endtask

  task automatic write_config_live(config_t value);
    if (!reference.write_config(value, -1))
      fail("bench: two open configuration writes");
    ring_write(cmd_config(value));
    reference.config_due_at(update_cycle + settle_cycles());
  endtask

  // Segment of the input beat transferred at a clk edge, while the open
  // swath's beats are transferred one a cycle
  function automatic int beat_segment(longint at_cycle);
    if (open_swath == null)
      return -1;
    return int'((longint'(open_swath.beats) - 1 + at_cycle - open_swath.last_time) % SEGMENTS);
  endfunction

  // Shifts a command in and updates it with ring_clk locked. Every rising
  // edge of ring_clk then falls 0.3 clk periods after a clk edge and
  // ring_step clk edges after the one before, so the update edge U is known
  // ahead. The update is held back until the beat transferred at the clk
  // edge before U, whose lookup is the last before an entry lands, has a
  // segment from first to last. C, the first clk edge after U, is returned.
  task automatic ring_send_locked(bit [23:0] word, int first, int last, output longint capture);
    longint predicted;
    real    offset;

    for (int k = 0; k < 24; k++) begin
      @(negedge ring_clk);
      ring_shift  = 1'b1;
      ring_update = 1'b0;
      ring_sdi    = word[k];
    end
    for (int k = 0; k <= 2 * SEGMENTS; k++) begin
      int segment;
      @(negedge ring_clk);
      ring_shift  = 1'b0;
      ring_update = 1'b0;
      ring_sdi    = 1'b0;
      predicted   = ring_rise_cycle + ring_step;
      segment     = beat_segment(predicted - 1);
      if (segment >= first && segment <= last)
        break;
      if (k == 2 * SEGMENTS)
        fail($sformatf("bench: no update edge put segments %0d to %0d at the land edge", first, last));
    end
    ring_update = 1'b1;

    @(posedge ring_clk);
    update_cycle = cycle;
    capture      = cycle + 1;
    offset       = $realtime - clk_rise;
    if (!ring_locked || update_cycle != predicted || offset < 0.1 * clk_period || offset > 0.9 * clk_period)
      fail($sformatf("bench: ring update at clk edge %0d and %0.3f ns after it, expected at edge %0d while locked",
                     update_cycle, offset, predicted));
  endtask

  task automatic ring_close_locked();
    bit unused;
    ring_cycle(0, 0, 0, unused);
    ring_idle(4);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic start_run(bit load, int spread);
    rst_n       <= 1'b0;
    ring_rst_n   = 1'b0;
    ring_shift   = 1'b0;
    ring_update  = 1'b0;
    ring_sdi     = 1'b0;
    cycles(12);
    ring_rst_n   = 1'b1;
    cycles(4);
    rst_n       <= 1'b1;
    cycles(8);
    if (load)
      load_tables(spread);
  endtask

  task automatic report_stream();
    note($sformatf("%0d swaths and %0d dose beats checked against the reference, %0d aborted or cut streams checked as prefixes",
                   swaths_checked, beats_checked, prefixes_checked));
    note($sformatf("%0d input beats transferred, %0d discarded between swaths", beats_in, beats_discarded));
    if (beats_checked > 0)
      note($sformatf("latency from input to output transfer %0d to %0d cycles", latency_min, latency_max));
  endtask

  // --------------------------------------------------------------------------
  // Sustained workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    line_t lines [$];
    real   rate;
    count_throughput = 1;

    // The traffic that gives the activity for power runs with the ring clock
    // at its own period, and so does the loading under +ring_period_ns=10.
    ring_period = 10.0;
    $display("FIGURE workload_start_ns %0.3f", $realtime);
    for (int k = 0; k < 3; k++) begin
      random_swath(16, 12, lines);
      queue_swath(lines, 0);
    end
    wait_done(12000);
    rate = real'(outs_counted * SEG_PX) / real'(last_out_cycle - first_out_cycle + 1);
    note($sformatf("%0d dose beats in %0d cycles from the first to the last", outs_counted,
                   last_out_cycle - first_out_cycle + 1));
    $display("FIGURE pixels_per_cycle %0.3f", rate);
    if (rate < 32.0)
      fail($sformatf("sustained rate %0.3f pixels per cycle, expected 32", rate));
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles over the limit of %0d", latency_max, LATENCY_LIMIT));
  endtask

  // --------------------------------------------------------------------------
  // Random stalls on every side
  // --------------------------------------------------------------------------

  task automatic run_stalls();
    line_t lines [$];
    ready_mode    = READY_RANDOM;
    ready_pct     = 55;
    expose_random = 1;
    expose_pct    = 92;
    bubble_pct    = 20;
    random_swath(10, 12, lines);
    queue_swath(lines, 0);
    random_swath(9, 6, lines);
    queue_swath(lines, 0);
    wait_done(30000);
    random_swath(3, 20, lines);
    queue_swath(lines, 40);
    wait_done(12000);
    note("random m_dose_tready, expose_en and input bubbles gave the unstalled stream");
  endtask

  // --------------------------------------------------------------------------
  // Formatter that raises ready only after valid
  // --------------------------------------------------------------------------

  task automatic run_late_ready();
    line_t lines [$];
    ready_mode = READY_LATE;
    ready_pct  = 60;
    bubble_pct = 30;
    random_swath(9, 10, lines);
    queue_swath(lines, 0);
    wait_input_done(8000);
    cycles($urandom_range(300, 40));
    core_reset(8);
    random_swath(9, 10, lines);
    queue_swath(lines, 0);
    random_swath(2, 10, lines);
    queue_swath(lines, 0);
    wait_done(20000);
    random_swath(1, 10, lines);
    queue_swath(lines, 25);
    wait_done(8000);
    note("ready raised only after valid, with bubbles, after a core reset and at swath starts");
  endtask

  // --------------------------------------------------------------------------
  // Formatter that holds ready low
  // --------------------------------------------------------------------------
  // room_q is high after an edge only where m_dose_tready was high at that
  // edge or the output register and its skid are empty after it, and every
  // advance needs it. Held low while the output stage is empty,
  // ready stops the engine at the advance that fills the output register,
  // and the pin register, its skid and the input register then take three
  // beats more. When ready rises with the skid empty, the next dose is loaded
  // by the advance after the first transfer, so m_dose_tvalid is low for one
  // cycle. Held low while doses stream, ready lets one more advance fill the
  // skid, which gives its dose at the edge after the first transfer.

  // The first dose of a swath is produced by the advance that takes segment
  // 0 of its ninth line and loaded into the output register nine advances
  // later (edges 2 to 11), so that ten advances count from that
  // take: with ready low from the start, s_pix takes this many beats.
  localparam int HELD_FIRST = CENTER_DELAY + 10 + 3;
  // After the pipeline has stalled on an empty input with doses in flight,
  // one advance fills the output register.
  localparam int HELD_PAUSE = 1 + 3;

  // Until s_pix has transferred a beat after from, and then none for quiet
  // cycles
  task automatic wait_input_still(longint from, int quiet, int limit);
    longint seen;
    int     still;
    int     waited;
    seen   = from;
    still  = 0;
    waited = 0;
    while (beats_in == from || still < quiet) begin
      @(posedge clk);
      waited++;
      if (beats_in != seen) begin
        seen  = beats_in;
        still = 0;
      end else begin
        still++;
      end
      if (waited > limit) begin
        fail($sformatf("s_pix took %0d beats in %0d cycles with m_dose_tready held low, and was not still",
                       beats_in - from, limit));
        return;
      end
    end
  endtask

  // Beats that s_pix takes while ready is held low, counted from a cycle
  // without transfers
  task automatic check_held_fill(string when, longint from, int expected);
    wait_input_still(from, 64, 4000);
    if (beats_in - from != expected || s_pix_tready || !m_dose_tvalid)
      fail($sformatf("ready held low %s: s_pix took %0d beats (s_pix_tready %b, m_dose_tvalid %b), expected %0d with s_pix_tready low and m_dose_tvalid high",
                     when, beats_in - from, s_pix_tready, m_dose_tvalid, expected));
    else
      note($sformatf("ready held low %s: s_pix took %0d beats, then s_pix_tready stayed low",
                     when, beats_in - from));
  endtask

  // Raises ready and checks the cycles between the first three transfers
  task automatic release_ready(string when, int first_step);
    int waited;
    out_cycles.delete();
    record_out  = 1;
    ready_level = 1;
    waited      = 0;
    while (out_cycles.size() < 3 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    record_out = 0;
    if (out_cycles.size() < 3)
      fail($sformatf("ready raised %s: %0d dose beats in 200 cycles", when, out_cycles.size()));
    else if (out_cycles[1] - out_cycles[0] != first_step || out_cycles[2] - out_cycles[1] != 1)
      fail($sformatf("ready raised %s: dose transfers %0d and %0d cycles after the one before, expected %0d and 1",
                     when, out_cycles[1] - out_cycles[0], out_cycles[2] - out_cycles[1], first_step));
    else
      note($sformatf("ready raised %s: dose transfers %0d and 1 cycles after the one before", when, first_step));
  endtask

  task automatic run_held_ready();
    localparam int PAUSE_AT = 9 * SEGMENTS + 40;
    localparam int PAUSE    = 80;
    line_t  lines [$];
    longint from;

    ready_mode  = READY_HELD;
    ready_level = 0;
    hold_valid  = 1;
    random_swath(11, 12, lines);
    from = beats_in;
    if (pix_q.size() != 0)
      fail("bench: beats queued before the held-ready swath");
    queue_swath(lines, 0);
    pix_q[PAUSE_AT].gap = PAUSE;

    // Ready low from the swath start
    check_held_fill("from the swath start", from, HELD_FIRST);
    release_ready("after the swath start", 2);

    // Ready low in an input pause, with doses in flight
    while (beats_in - from < PAUSE_AT)
      @(posedge clk);
    cycles(PAUSE / 4);
    if (beats_in - from != PAUSE_AT || m_dose_tvalid)
      fail($sformatf("bench: %0d beats in before the pause with m_dose_tvalid %b, expected %0d and 0",
                     beats_in - from, m_dose_tvalid, PAUSE_AT));
    ready_level = 0;
    check_held_fill("in an input pause", beats_in, HELD_PAUSE);
    release_ready("after the input pause", 2);

    // Ready low while doses stream
    cycles(30);
    if (!m_dose_tvalid || !s_pix_tvalid)
      fail("bench: no dose or input beat streaming before ready falls");
    ready_level = 0;
    wait_input_still(beats_in, 64, 400);
    if (s_pix_tready || !m_dose_tvalid)
      fail($sformatf("ready held low while doses stream: s_pix_tready %b, m_dose_tvalid %b, expected 0 and 1",
                     s_pix_tready, m_dose_tvalid));
    release_ready("with a dose in the skid", 1);

    wait_done(8000);
    note("ready held low from a swath start, in an input pause and while doses stream");
  endtask

  // --------------------------------------------------------------------------
  // Latency from transfer to transfer
  // --------------------------------------------------------------------------

  // The second swath waits out the ninth line of the first one's flush, so
  // no beat is held.
  task automatic run_latency();
    line_t lines [$];
    latency_exact = 1;
    hold_valid    = 1;
    random_swath(9, 12, lines);
    queue_swath(lines, 0);
    wait_done(4000);
    random_swath(9, 12, lines);
    queue_swath(lines, SEGMENTS + 30);
    random_swath(2, 12, lines);
    queue_swath(lines, 0);
    wait_done(6000);
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles over the limit of %0d", latency_max, LATENCY_LIMIT));
    note($sformatf("every beat took exactly %0d cycles (8 lines plus 12), limit %0d", LATENCY, LATENCY_LIMIT));
  endtask

  // --------------------------------------------------------------------------
  // Flush, back-to-back swaths and held starts
  // --------------------------------------------------------------------------

  task automatic run_flush();
    localparam int PAUSE = 300;
    line_t lines [$];
    line_t held  [$];
    int    held_first;
    int    held_last;

    // Idle gap after a swath
    random_swath(9, 10, lines);
    queue_swath(lines, 0);
    wait_done(4000);
    note("swath drained in an idle gap");

    // A short swath, then back-to-back swaths
    random_swath(3, 10, lines);
    queue_swath(lines, 50);
    random_swath(9, 10, lines);
    queue_swath(lines, 0);
    wait_input_done(6000);

    // Start held mid-line during a flush line with doses owed
    cycles(3 * SEGMENTS + 37);
    random_swath(9, 10, held);
    held_first = swath_count;
    queue_swath(held, 0);

    // Pause while the earlier swath's doses are still owed
    wait_queue_below(held.size() * SEGMENTS - (2 * SEGMENTS + 70));
    bubble_pct = 100;
    cycles(PAUSE);
    bubble_pct = 0;
    wait_input_done(6000);

    // Start held during the ninth flush line, with no dose owed
    cycles(8 * SEGMENTS + 60);
    random_swath(2, 10, lines);
    held_last = swath_count;
    queue_swath(lines, 0);
    wait_done(9000);

    // A held start is taken at the next segment 0 while blank beats go on.
    // The first held swath's own pause delays its first dose as well.
    foreach (history[k])
      if (history[k].id == held_first || history[k].id == held_last) begin
        int most;
        most = LATENCY + SEGMENTS + (history[k].id == held_first ? PAUSE + 1 : 0);
        if (history[k].first_latency < LATENCY || history[k].first_latency > most)
          fail($sformatf("swath %0d held during a flush: first dose after %0d cycles, expected %0d to %0d",
                         history[k].id, history[k].first_latency, LATENCY, most));
        else
          note($sformatf("swath %0d held during a flush line: first dose after %0d cycles",
                         history[k].id, history[k].first_latency));
      end
    note("idle gap, back-to-back swaths, held starts and a pause with doses owed");
  endtask

  // --------------------------------------------------------------------------
  // Swath sides and every table entry
  // --------------------------------------------------------------------------

  task automatic run_bins();
    line_t   lines [$];
    config_t value;

    bin_swath(16, lines);
    queue_swath(lines, 0);
    wait_done(6000);
    note($sformatf("table entries addressed: %0d of %0d", reference.hit_count(), TABLES * BINS * BINS));
    if (reference.hit_count() != TABLES * BINS * BINS)
      fail($sformatf("only %0d of %0d table entries were addressed", reference.hit_count(), TABLES * BINS * BINS));

    // Each enable alone
    value = random_config(0, 1);
    ring_write(cmd_config(value));
    reference.set_config(value);
    random_swath(4, 9, lines);
    queue_swath(lines, 20);
    wait_done(4000);

    value = random_config(1, 0);
    ring_write(cmd_config(value));
    reference.set_config(value);
    random_swath(1, 9, lines);
    queue_swath(lines, 20);
    random_swath(2, 4, lines);
    queue_swath(lines, 0);
    wait_done(5000);
    note("features across both swath sides, each enable alone, swaths of one and two lines");

    run_saturation_case();
  endtask

  // --------------------------------------------------------------------------
  // Saturation boundaries of the gray synthesis
  // --------------------------------------------------------------------------

  // Swaths of six lines of short runs from fixed generators, under fixed
  // tables and both base levels at 25, give every pixel of a segment, and so
  // both pixels of each of the 16 tiles, for each value and enable pair,
  // sums of -1 to 1 and 30 to 32, bias totals beyond -32 and +31, and a sum
  // next to 0 from a negative diagonal sum that the weighting truncates.
  // One swath reached all of them at tile 0's pixels only; four reach them
  // at all 32. Random traffic with random bases seldom gives such sums, and
  // a fault in a saturation compare can hide without them.
  localparam int SATURATION_SWATHS = 4;

  task automatic run_saturation_case();
    line_t   lines [$];
    config_t value;

    // Its twelve swaths take the bins run to about 38,000 cycles, close to
    // the watchdog's 40,000, so the case widens the watchdog for itself.
    cycle_limit += 20000;
    for (int t = 0; t < TABLES; t++)
      for (int w = 0; w < BINS; w++)
        for (int g = 0; g < BINS; g++) begin
          int bias;
          bias = ((23 * (49 * t + 7 * w + g) + 28) % 64) - 32;
          ring_write(cmd_table(t, w, g, bias));
          reference.set_entry(t, w, g, bias);
        end

    saturation_watch = 1;
    for (int enables = 1; enables < 4; enables++) begin
      value.base_line   = 25;
      value.base_space  = 25;
      value.orth_enable = enables[1];
      value.diag_enable = enables[0];
      ring_write(cmd_config(value));
      reference.set_config(value);
      for (int s = 0; s < SATURATION_SWATHS; s++) begin
        fixed_lines(6, 5, 4 + s, lines);
        queue_swath(lines, 20);
        wait_done(4000);
      end
    end
    saturation_watch = 0;

    for (int v = 0; v < 2; v++)
      for (int enables = 1; enables < 4; enables++)
        for (int k = 0; k < SEG_PX; k++) begin
          if (saturation_seen[v][enables][k] != 8'hFF || (enables != 2 && !truncation_seen[v][enables][k]))
            fail($sformatf("bench: saturation case left out value %0d enables %02b pixel %0d: boundaries %b, truncation %b",
                           v, 2'(enables), k, saturation_seen[v][enables][k], truncation_seen[v][enables][k]));
        end
    note("gray synthesis at every saturation boundary, both values, each enable pair, every pixel of all 16 tiles");
  endtask

  // --------------------------------------------------------------------------
  // Configuration ring
  // --------------------------------------------------------------------------

  // Writes during traffic whose land edge is known. With ready and
  // expose_en high and no input bubbles, a beat's lookup register loads 8
  // edges after its input transfer. Every line of the swath is the field
  // line, and each table write lands while the center line is at least
  // seven lines from either end of the swath and the beats on both sides of
  // the land edge lie inside the field that addresses the written row in
  // every tile. One write goes to each row of each table, so a row's write
  // enable that acts an edge early or late shows in any tile.
  task automatic run_land_edges();
    line_t   lines [$];
    config_t value;
    config_t next_value [2];
    int      write_t     [$];
    int      write_w     [$];
    int      write_field [$];
    int      landed;

    // Rows addressed in every tile, by field
    for (int field = 0; field < FIELDS; field++)
      for (int t = 0; t < TABLES; t++)
        if ((t % 2 == 0 && field < 7) || (t % 2 == 1 && (field == 0 || field >= 7))) begin
          write_t.push_back(t);
          write_w.push_back(field < 7 ? (t % 2 == 0 ? field : 0) : field - 6);
          write_field.push_back(field);
        end

    // Entries of those rows at gap bin 0 and of row 0 start from -2 to 2.
    // Interior pixels then see totals of -10 to 10, and doses that no
    // saturation hides.
    ring_period = 0.7;
    ring_idle(4);
    value.base_line   = 15;
    value.base_space  = 15;
    value.orth_enable = 1;
    value.diag_enable = 1;
    ring_write(cmd_config(value));
    reference.set_config(value);
    for (int t = 0; t < TABLES; t++)
      for (int w = 0; w < BINS; w++)
        for (int g = 0; g < BINS; g++)
          if (g == 0 || w == 0) begin
            ring_write(cmd_table(t, w, g, land_start_bias(t, w, g)));
            reference.set_entry(t, w, g, land_start_bias(t, w, g));
          end

    ring_period = 5.0;
    ring_locked = 1;
    bubble_pct  = 0;
    hold_valid  = 1;
    ring_idle(4);
    for (int k = 0; k < 68; k++)
      lines.push_back(field_line());
    queue_swath(lines, 0);
    wait_out(7 * SEGMENTS + 16);

    // Table writes, each to the row whose field comes first
    while (write_t.size() > 0) begin
      int     pick;
      int     soonest;
      int     t;
      int     w;
      int     bias;
      longint capture;

      pick    = 0;
      soonest = 1 << 30;
      for (int k = 0; k < write_t.size(); k++)
        for (int wait_cycles = 0; wait_cycles < soonest && wait_cycles < 2 * SEGMENTS; wait_cycles++) begin
          int segment;
          segment = beat_segment(ring_rise_cycle + (26 + wait_cycles) * ring_step - 1);
          if (segment >= field_start(write_field[k]) + 1 && segment <= field_start(write_field[k] + 1) - 3) begin
            pick    = k;
            soonest = wait_cycles;
          end
        end

      t    = write_t[pick];
      w    = write_w[pick];
      bias = land_start_bias(t, w, 0) + (land_start_bias(t, w, 0) > 0 ? -2 : 2);
      if (!reference.write_entry(t, w, 0, bias, -1))
        fail("bench: two open writes to one entry");
      ring_send_locked(cmd_table(t, w, 0, bias), field_start(write_field[pick]) + 1,
                       field_start(write_field[pick] + 1) - 3, capture);
      reference.entry_due_at(t, w, 0, update_cycle + settle_cycles());
      reference.entry_land_at(t, w, 0, capture + 5);
      ring_close_locked();
      write_t.delete(pick);
      write_w.delete(pick);
      write_field.delete(pick);
      if (open_swath == null || open_swath.beats > (lines.size() - 2) * SEGMENTS)
        fail("bench: the writes at a known edge outran the swath");
    end

    // Configuration writes: the register loads at C + 2 and the tiles' copy
    // at C + 3. The second turns both enables off.
    next_value[0].base_line   = 10;
    next_value[0].base_space  = 19;
    next_value[0].orth_enable = 1;
    next_value[0].diag_enable = 1;
    next_value[1].base_line   = 28;
    next_value[1].base_space  = 3;
    next_value[1].orth_enable = 0;
    next_value[1].diag_enable = 0;
    landed = 0;
    for (int k = 0; k < 2; k++) begin
      longint capture;
      if (!reference.write_config(next_value[k], -1))
        fail("bench: two open configuration writes");
      ring_send_locked(cmd_config(next_value[k]), 0, SEGMENTS - 1, capture);
      reference.config_due_at(update_cycle + settle_cycles());
      reference.config_land_at(capture + 3);
      ring_close_locked();
      ring_idle(20);
      if (reference.config_seen != '1)
        fail($sformatf("bench: configuration write %0d not seen in every tile on both sides of its land edge (%h)",
                       k, reference.config_seen));
      else
        landed++;
    end
    wait_done(10000);

    // Every table write seen in every tile on both sides of its land edge
    for (int t = 0; t < TABLES; t++)
      for (int w = 0; w < BINS; w++)
        if (reference.entry_seen[t][w][0] != '1)
          fail($sformatf("bench: write to table %0d [%0d][0] not seen in every tile on both sides of its land edge (%h)",
                         t, w, reference.entry_seen[t][w][0]));
        else
          landed++;
    note($sformatf("%0d of 30 writes during traffic landed at exactly C + 5 (entries) or C + 3 (configuration) in all 16 tiles",
                   landed));

    ring_locked = 0;
    ring_period = 10.0;
    bubble_pct  = 10;
    hold_valid  = 0;
    value = random_config(1, 1);
    ring_write(cmd_config(value));
    reference.set_config(value);
    check_status("after writes at a known edge", 0, 0);
  endtask

  function automatic int land_start_bias(int t, int w, int g);
    return (t + 2 * w + 3 * g) % 5 - 2;
  endfunction

  task automatic run_ring();
    line_t     lines [$];
    bit [23:0] word;
    bit [23:0] status_word;
    bit [47:0] pattern;
    bit [47:0] out;
    bit        unused;
    status_t   status;
    int        bias_first;
    int        bias_refused;

    ring_period = 10.0;
    ring_idle(4);
    check_status("at 100 MHz", 0, 0);

    // From ring_sdi through to ring_sdo
    ring_send(CMD_NOOP, word);
    pattern = {$urandom, $urandom};
    pattern[47:46] = 2'b00;
    for (int k = 0; k < 48; k++)
      ring_cycle(1, 0, pattern[k], out[k]);
    if (decode_status(out[23:0]).bin_count != 4'(BINS) || out[47:24] != pattern[23:0])
      fail($sformatf("ring pass-through gave %h, expected the status then %h", out, pattern[23:0]));
    else
      note("ring shifts the status out and ring_sdi through to ring_sdo, least significant bit first");

    // Update and shift together
    ring_shift_word(CMD_NOOP, word);
    ring_cycle(1, 1, 1, unused);
    ring_shift_word(CMD_NOOP, status_word);
    if (status_word[23] || decode_status(status_word).bin_count != 4'(BINS))
      fail($sformatf("ring_update with ring_shift shifted the status: %h", status_word));
    else
      note("ring_update with ring_shift high loads the status and does not shift");
    ring_idle(2);

    // Writes during traffic
    bubble_pct = 10;
    random_swath(12, 8, lines);
    queue_swath(lines, 0);
    wait_out(20);
    for (int k = 0; k < 5; k++) begin
      int t;
      int w;
      int g;
      t = $urandom_range(TABLES - 1);
      w = $urandom_range(3);
      g = $urandom_range(3);
      if (!reference.entry_open[t][w][g])
        write_entry_live(t, w, g, other_bias(t, w, g));
      ring_idle(10);
    end
    write_config_live(random_config(1, 1));
    ring_idle(10);
    wait_done(6000);
    note($sformatf("table and configuration writes during traffic: %0d settled by the doses",
                   reference.resolved_new));
    check_status("after writes during traffic", 0, 0);

    run_land_edges();

    // An update while a transfer is open is refused. The ring runs so fast
    // here that the second update comes before the core has seen the first.
    ring_period = 0.02;
    ring_idle(4);
    bias_first   = other_bias(1, 6, 2);
    bias_refused = other_bias(3, 5, 6);
    ring_send(cmd_table(1, 6, 2, bias_first), word);
    reference.set_entry(1, 6, 2, bias_first);
    ring_send(cmd_table(3, 5, 6, bias_refused), word);
    ring_send(CMD_NOOP, status_word);
    status = decode_status(status_word);
    if (!status.transfer_open || status.update_refused)
      fail($sformatf("status at the second update: transfer_open %b update_refused %b, expected 1 0",
                     status.transfer_open, status.update_refused));
    ring_period = 10.0;
    ring_idle(8);
    ring_shift_word(CMD_NOOP, status_word);
    if (!decode_status(status_word).update_refused)
      fail("update during an open transfer did not set update_refused");
    else
      note("update during an open transfer refused, update_refused set");

    // Only clear status clears update_refused
    check_status("with update_refused", 0, 1);
    ring_write(cmd_table(1, 6, 2, bias_first));
    ring_idle(10);
    check_status("after a table write", 0, 1);
    ring_write(CMD_CLEAR);
    ring_idle(10);
    check_status("after clear status", 0, 0);

    // A no-operation update during an open transfer is not refused
    ring_period = 0.1;
    ring_idle(4);
    bias_first = other_bias(2, 0, 6);
    ring_send(cmd_table(2, 0, 6, bias_first), word);
    reference.set_entry(2, 0, 6, bias_first);
    ring_send(CMD_NOOP, status_word);
    ring_period = 10.0;
    ring_idle(8);
    check_status("after a no-operation update during an open transfer", 0, 0);

    // A clear status during an open transfer is refused like any other
    // update, so it sets update_refused rather than clearing it
    ring_period = 0.02;
    ring_idle(4);
    bias_first = other_bias(0, 4, 3);
    ring_send(cmd_table(0, 4, 3, bias_first), word);
    reference.set_entry(0, 4, 3, bias_first);
    ring_send(CMD_CLEAR, status_word);
    ring_period = 10.0;
    ring_idle(8);
    check_status("after a clear status during an open transfer", 0, 1);
    ring_write(CMD_CLEAR);
    ring_idle(10);
    check_status("after clear status", 0, 0);

    // Bins of BINS or more write no entry
    ring_write(cmd_table(1, 7, 2, 31));
    ring_write(cmd_table(2, 3, 8, -32));
    ring_write(cmd_table(3, 15, 15, 17));
    ring_write(cmd_table(0, 9, 1, -11));
    ring_idle(10);

    // Every entry read back through the doses
    bin_swath(16, lines);
    queue_swath(lines, 0);
    wait_done(6000);
    if (reference.open_count() != 0)
      fail($sformatf("%0d writes still open after the check swath", reference.open_count()));
    note($sformatf("refused write and out-of-range bins left the tables unchanged; %0d entries addressed",
                   reference.hit_count()));
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone
  // --------------------------------------------------------------------------

  task automatic run_core_reset();
    line_t     lines [$];
    line_t     next  [$];
    int        bias;
    bit [23:0] word;

    hold_valid = 1;

    // Mid-traffic at the minimum length, s_pix_tvalid held through it
    random_swath(11, 10, lines);
    queue_swath(lines, 0);
    wait_out($urandom_range(300, 10));
    cycles($urandom_range(40));
    core_reset(8);
    if (first_after_reset < 0 || first_after_reset > 4)
      fail($sformatf("first transfer after rst_n rose came at edge %0d, expected by the fourth",
                     first_after_reset));
    else
      note($sformatf("first transfer at edge %0d after rst_n rose, none while in reset", first_after_reset));

    // The rest of the swath is discarded until the next tuser[0]
    random_swath(9, 10, next);
    queue_swath(next, 0);
    wait_done(12000);

    // A swath start as the first beat after the reset, with an update open
    random_swath(10, 10, lines);
    queue_swath(lines, 0);
    wait_out(50);
    ring_period = 0.6;
    ring_idle(2);
    bias = other_bias(0, 2, 1);
    if (!reference.write_entry(0, 2, 1, bias, -1))
      fail("bench: two open writes to one entry");
    ring_send(cmd_table(0, 2, 1, bias), word);
    reset_request = 8;
    wait (reset_left > 0);
    withdraw = 1;
    pix_q.delete();
    random_swath(9, 10, next);
    queue_swath(next, 0);
    wait (reset_left == 0);
    // The core applies the held word again after the reset
    reference.entry_due_at(0, 2, 1, cycle + settle_cycles());
    cycles(6);
    if (first_after_reset < 0 || first_after_reset > 4)
      fail($sformatf("swath start after the reset transferred at edge %0d, expected by the fourth",
                     first_after_reset));
    wait_done(12000);

    // Mid-line, then realignment on the next tuser[0]
    random_swath(10, 10, lines);
    queue_swath(lines, 0);
    wait_out(10);
    cycles($urandom_range(100, 20));
    core_reset(8);
    random_swath(9, 10, next);
    queue_swath(next, 0);
    wait_done(12000);

    // During a flush
    random_swath(2, 10, lines);
    queue_swath(lines, 0);
    wait_input_done(2000);
    cycles($urandom_range(900, 300));
    core_reset(8);
    random_swath(1, 10, lines);
    queue_swath(lines, 0);
    wait_done(4000);
    if (reference.open_count() != 0)
      fail("the word of an update open across a core reset was not applied");
    note("core reset mid-traffic, mid-line, during a flush and with an update open, tables kept");
  endtask

  // --------------------------------------------------------------------------
  // Ring reset in each cycle of a transfer
  // --------------------------------------------------------------------------

  // Sweeps ring_rst_n over a table write whose update is at ring edge 0. The
  // reset holds the ring logic from edge k + 2. Where that is before the
  // update, or the core is in reset throughout, the word must not be
  // applied. Where it is more than eight core cycles after the update, the
  // core has seen the request and the word must be applied.
  task automatic ring_reset_sweep(string name, real period, int first, int last, bit core_low,
                                  ref int entry);
    int must_apply;
    int either;
    must_apply  = 0;
    either      = 0;
    ring_period = period;
    ring_idle(4);
    for (int k = first; k <= last; k++) begin
      int        t;
      int        w;
      int        g;
      int        bias;
      bit [23:0] word;

      t     = entry / (BINS * BINS);
      w     = (entry / BINS) % BINS;
      g     = entry % BINS;
      entry = (entry + 5) % (TABLES * BINS * BINS);
      bias  = other_bias(t, w, g);

      if (core_low) begin
        reset_request = 1 << 30;
        wait (reset_left > 0);
        cycles(10);
      end

      if (!reference.write_entry(t, w, g, bias, -1))
        fail("bench: two open writes to one entry");
      fork
        ring_send(cmd_table(t, w, g, bias), word);
        begin
          repeat (24 + k) @(posedge ring_clk);
          @(negedge ring_clk);
          ring_rst_n = 1'b0;
          repeat (4) @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
      join
      ring_idle(k > 0 ? 30 - k : 30);

      if (core_low) begin
        reset_left = 1;
        wait (rst_n);
        cycles(4);
      end

      if (core_low || k + 2 < 0) begin
        if (!reference.withdraw_entry(t, w, g))
          fail($sformatf("%s: the word of an update under reset at ring edge %0d was applied", name, k));
      end else if (real'(k + 2) * period > 8.0 * clk_period) begin
        reference.entry_due_at(t, w, g, update_cycle + settle_cycles());
        must_apply++;
      end else begin
        either++;
      end
    end
    note($sformatf("%s: ring reset from ring edge %0d to %0d of a transfer, %0d must apply, %0d either, %0d none",
                   name, first, last, must_apply, either, last - first + 1 - must_apply - either));
  endtask

  task automatic run_ring_reset();
    line_t lines [$];
    int    entry;

    entry = 3;

    // rst_n high, mid-traffic
    bubble_pct = 40;
    random_swath(14, 10, lines);
    queue_swath(lines, 0);
    wait_out(2);
    ring_reset_sweep("rst_n high, 100 MHz ring", 10.0, -4, 6, 0, entry);
    wait_done(12000);
    bubble_pct = 0;

    // rst_n low throughout, then high, with a fast ring
    ring_reset_sweep("rst_n low", 0.6, -4, 16, 1, entry);
    ring_reset_sweep("rst_n high", 0.6, -4, 16, 0, entry);
    check_status("after the sweeps", 0, 0);

    // Both resets together, mid-traffic with an update open
    random_swath(10, 10, lines);
    queue_swath(lines, 0);
    wait_out(30);
    for (int k = 0; k < 2; k++) begin
      int        t;
      int        w;
      int        g;
      int        bias;
      bit [23:0] word;
      t     = entry / (BINS * BINS);
      w     = (entry / BINS) % BINS;
      g     = entry % BINS;
      entry = (entry + 5) % (TABLES * BINS * BINS);
      bias  = other_bias(t, w, g);
      if (!reference.write_entry(t, w, g, bias, -1))
        fail("bench: two open writes to one entry");
      ring_send(cmd_table(t, w, g, bias), word);
      repeat (k) @(posedge clk);
      ring_rst_n    = 1'b0;
      reset_request = 8;
      wait (reset_left > 0);
      ring_idle(4);
      ring_rst_n = 1'b1;
      wait (rst_n);
      ring_idle(30);
      withdraw = 1;
      pix_q.delete();
      if (k == 0) begin
        random_swath(9, 10, lines);
        queue_swath(lines, 0);
        wait_out(30);
      end
    end
    note("both resets together mid-traffic with an update open");

    // Shifts from the first ring_clk edge after ring_rst_n rises. The first
    // three edges still find the ring logic in reset, so the three low bits
    // of the word are lost. Shifted from the fourth edge, the word is whole.
    ring_period = 10.0;
    ring_idle(4);
    for (int late = 0; late < 2; late++) begin
      int        w;
      bit [5:0]  sent;
      bit [5:0]  kept;
      bit [23:0] word;

      w    = 2 + 2 * late;
      sent = 6'(other_bias(3, w, 5)) | 6'b000101;
      kept = late ? sent : (sent & 6'b111000);
      if (int'($signed(kept)) == reference.entry_new[3][w][5]) begin
        sent ^= 6'b100000;
        kept ^= 6'b100000;
      end
      if (!reference.write_entry(3, w, 5, int'($signed(kept)), -1))
        fail("bench: two open writes to one entry");
      word = cmd_table(3, w, 5, int'($signed(sent)));

      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (4) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      if (late)
        repeat (3) @(negedge ring_clk);
      for (int k = 0; k < 24; k++) begin
        if (k > 0)
          @(negedge ring_clk);
        ring_shift = 1'b1;
        ring_sdi   = word[k];
      end
      @(negedge ring_clk);
      ring_shift  = 1'b0;
      ring_update = 1'b1;
      ring_sdi    = 1'b0;
      @(posedge ring_clk);
      update_cycle = cycle;
      @(negedge ring_clk);
      ring_update = 1'b0;
      reference.entry_due_at(3, w, 5, update_cycle + settle_cycles());
      ring_idle(30);
    end
    note("a word shifted from the first ring_clk edge after ring_rst_n rose lost its three low bits, one shifted from the fourth arrived whole");

    // Every entry read back through the doses
    bin_swath(16, lines);
    queue_swath(lines, 0);
    wait_done(12000);
    note($sformatf("%0d entries addressed by the check swath, %0d writes left open (old or new)",
                   reference.hit_count(), reference.open_count()));
    check_status("at the end", 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Framing errors
  // --------------------------------------------------------------------------

  // Kinds: 0 tlast early, 1 segment 127 without tlast, 2 tuser[0] mid-line,
  // 3 tuser[1] mid-line. A misframed tuser[0] opens the next swath.
  function automatic void queue_misframed(int kind, line_t lines [$], int error_line,
                                          int error_segment, line_t next [$]);
    for (int line = 0; line < lines.size(); line++)
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        bit [1:0] user;
        bit       last;
        user[0] = line == 0 && segment == 0;
        user[1] = line == lines.size() - 1 && segment == SEGMENTS - 1;
        last    = segment == SEGMENTS - 1;
        if (line == error_line && segment == error_segment) begin
          if (kind == 2) begin
            queue_swath(next, 0);
            return;
          end
          if (kind == 0)
            last = 1;
          if (kind == 1)
            last = 0;
          if (kind == 3)
            user[1] = 1;
        end
        queue_beat(lines[line][SEG_PX*segment +: SEG_PX], last, user, 0);
      end
    queue_swath(next, 0);
  endfunction

  // Turns pix_q[index] into a misframed beat by its tlast. Called between
  // clk edges while beats are transferred one a cycle, it returns the edge
  // at which that beat will be transferred.
  function automatic longint misframe_ahead(int index);
    pix_q[index].last = !pix_q[index].last;
    return cycle + 2 + index;
  endfunction

  // A swath of ten lines runs until it has given the beats asked for
  task automatic start_error_swath(int beats);
    line_t lines [$];
    line_t next  [$];
    random_swath(10, 10, lines);
    random_swath(2, 10, next);
    queue_swath(lines, 0);
    queue_swath(next, 0);
    while (open_swath == null || open_swath.beats < beats)
      @(negedge clk);
    framing_expected = 0;
  endtask

  // The formatter holds ready low for the two edges after the misframed beat
  // is transferred, so that the output register and its skid both hold a
  // beat when the error drops the pipeline. Both must still be delivered.
  task automatic run_skid_error();
    longint edge_due;
    start_error_swath(9 * SEGMENTS + 20);
    edge_due       = misframe_ahead(6);
    ready_low_from = edge_due;
    wait_done(8000);
    ready_low_from = -1;
    if (!framing_expected || framing_cycle != edge_due)
      fail($sformatf("bench: the misframed beat came at edge %0d, expected %0d", framing_cycle, edge_due));
    check_status("after an error with the skid full", 1, 0);
    ring_write(CMD_CLEAR);
    ring_idle(10);
    note("an error with the output register and skid full delivered both beats");
  endtask

  // A clear status lands at the edge at which the error is set (C + 3, with
  // the misframed beat transferred two edges earlier), one edge after it and
  // one edge before it. An error and a clear at one edge leave the error set.
  task automatic run_clear_meets_error();
    ring_period = 5.0;
    ring_locked = 1;
    ring_idle(4);
    for (int offset = -1; offset <= 1; offset++) begin
      longint predicted;
      longint edge_due;
      bit     kept;
      string  place;

      // About 150 beats pass while the command is shifted in
      start_error_swath(6 * SEGMENTS);
      for (int k = 0; k < 24; k++) begin
        @(negedge ring_clk);
        ring_shift  = 1'b1;
        ring_update = 1'b0;
        ring_sdi    = CMD_CLEAR[k];
      end
      @(negedge ring_clk);
      ring_shift  = 1'b0;
      ring_update = 1'b1;
      ring_sdi    = 1'b0;
      @(negedge clk);
      predicted = ring_rise_cycle + ring_step;
      edge_due  = misframe_ahead(int'(predicted + offset - cycle));
      @(posedge ring_clk);
      update_cycle = cycle;
      if (update_cycle != predicted)
        fail($sformatf("bench: ring update after clk edge %0d, expected %0d", update_cycle, predicted));
      ring_close_locked();
      wait_done(8000);
      if (!framing_expected || framing_cycle != edge_due)
        fail($sformatf("bench: the misframed beat came at edge %0d, expected %0d", framing_cycle, edge_due));

      kept = offset >= 0;
      ring_locked = 0;
      if (offset < 0)
        place = "one edge after";
      else if (offset == 0)
        place = "at the same edge as";
      else
        place = "one edge before";
      check_status({"with the clear ", place, " the error"}, kept, 0);
      ring_write(CMD_CLEAR);
      ring_idle(10);
      ring_locked = 1;
      ring_idle(4);
    end
    ring_locked = 0;
    ring_period = 10.0;
    note("a clear status and a framing error at one edge left the error set");
  endtask

  task automatic run_framing();
    line_t lines [$];
    line_t next  [$];
    string names [4];

    names = '{"tlast away from segment 127", "segment 127 without tlast",
              "tuser[0] away from segment 0", "tuser[1] away from segment 127"};
    strict_prefix = 1;

    for (int kind = 0; kind < 4; kind++) begin
      framing_expected = 0;
      random_swath(10, 10, lines);
      random_swath(2, 10, next);
      queue_misframed(kind, lines, kind == 1 ? 8 : 9, kind == 1 ? 127 : $urandom_range(110, 30), next);
      wait_done(8000);
      if (!framing_expected)
        fail("bench: the misframed beat was not transferred");
      check_status($sformatf("after %s", names[kind]), 1, 0);
      ring_write(CMD_CLEAR);
      ring_idle(10);
      check_status("after clear status", 0, 0);
      note($sformatf("%s: swath aborted, its doses a prefix without tuser[1], next swath right", names[kind]));
    end

    run_skid_error();
    run_clear_meets_error();

    // An error while beats of an earlier swath are in the pipeline
    random_swath(3, 10, lines);
    queue_swath(lines, 0);
    random_swath(7, 10, lines);
    random_swath(2, 10, next);
    queue_misframed(0, lines, 6, 60, next);
    wait_done(8000);
    check_status("after an error with doses owed", 1, 0);

    // A core reset clears framing_error
    core_reset(8);
    check_status("after a core reset", 0, 0);
    note("an error with doses owed delivered them, a core reset cleared framing_error");
  endtask

  // --------------------------------------------------------------------------
  // Python model vectors
  // --------------------------------------------------------------------------

  task automatic run_model();
    int        file;
    int        count;
    int        commands;
    bit [23:0] word;
    config_t   value;

    foreach (model_ring[k])
      model_ring[k] = '0;
    foreach (model_in[k])
      model_in[k] = '0;
    foreach (model_out[k])
      model_out[k] = '0;
    file = $fopen("tests/cases/model_ring.hex", "r");
    if (file == 0) begin
      fail("tests/cases/model_ring.hex is missing");
      return;
    end
    $fclose(file);
    $readmemh("tests/cases/model_ring.hex", model_ring);
    $readmemh("tests/cases/model_in.hex", model_in);
    $readmemh("tests/cases/model_out.hex", model_out);

    // Commands, mirrored in the reference
    count = 0;
    while (count <= $high(model_ring) && model_ring[count][24]) begin
      word = model_ring[count][23:0];
      ring_write(word);
      if (word[23:22] == 2'd1) begin
        value.base_space  = word[4:0];
        value.base_line   = word[9:5];
        value.orth_enable = word[10];
        value.diag_enable = word[11];
        reference.set_config(value);
      end
      if (word[23:22] == 2'd2 && word[19:16] < BINS && word[15:12] < BINS)
        reference.set_entry(word[21:20], word[19:16], word[15:12], int'($signed(word[5:0])));
      count++;
    end
    commands = count;
    if (commands == 0 || commands > $high(model_ring))
      fail("model: no ring commands, or no end marker");
    check_status("after the model's commands", 0, 0);

    // Stream, checked against the model and the reference
    model_out_count = 0;
    while (model_out_count <= $high(model_out) && model_out[model_out_count][163])
      model_out_count++;
    count = 0;
    while (count <= $high(model_in) && model_in[count][35]) begin
      queue_beat(model_in[count][31:0], model_in[count][32], model_in[count][34:33], 0);
      count++;
    end
    if (count == 0 || model_out_count == 0 || model_out_count > $high(model_out))
      fail("model: empty input or output vectors, or no end marker");
    model_check = 1;
    wait_done(count + 4000);
    if (model_out_index != model_out_count)
      fail($sformatf("model: %0d dose beats, the model gives %0d", model_out_index, model_out_count));
    note($sformatf("%0d ring commands, %0d input beats, %0d dose beats equal to the Python model",
                   commands, count, model_out_index));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    errors            = 0;
    first_error       = "";
    finishing         = 0;
    cycle             = 0;
    cycle_limit       = 40000;
    judge             = 0;
    swath_count       = 0;
    open_swath        = null;
    reference         = new();
    bubble_pct        = 0;
    ready_mode        = READY_HIGH;
    ready_pct         = 100;
    ready_low_from    = -1;
    expose_random     = 0;
    expose_pct        = 100;
    gap_left          = -1;
    hold_valid        = 0;
    withdraw          = 0;
    ready_level       = 1;
    record_out        = 0;
    reset_request     = 0;
    reset_left        = 0;
    reset_low_edges   = 0;
    reset_high_edges  = 0;
    first_after_reset = 0;
    expose_low_edges  = 0;
    window_out        = 0;
    window_in         = 0;
    beats_checked     = 0;
    beats_in          = 0;
    beats_discarded   = 0;
    swaths_checked    = 0;
    prefixes_checked  = 0;
    first_out_cycle   = 0;
    last_out_cycle    = 0;
    outs_counted      = 0;
    count_throughput  = 0;
    latency_min       = 1 << 30;
    latency_max       = 0;
    latency_exact     = 0;
    framing_expected  = 0;
    framing_cycle     = -1;
    strict_prefix     = 0;
    saturation_watch  = 0;
    foreach (saturation_seen[v, enables, k]) begin
      saturation_seen[v][enables][k] = '0;
      truncation_seen[v][enables][k] = 0;
    end
    model_check       = 0;
    model_out_index   = 0;
    model_out_count   = 0;
    update_cycle      = 0;

    s_pix_tvalid  <= 1'b0;
    s_pix_tdata   <= '0;
    s_pix_tlast   <= 1'b0;
    s_pix_tuser   <= '0;
    m_dose_tready <= 1'b0;
    expose_en     <= 1'b1;
    rst_n         <= 1'b0;
    ring_rst_n     = 1'b0;
    ring_shift     = 1'b0;
    ring_update    = 1'b0;
    ring_sdi       = 1'b0;

    // Run and clocks
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.889;
    clk_low     = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    clk_high    = clk_period - clk_low;
    ring_period = 0.7;

    // The power workload runs ring_clk at its own period from the start, so
    // the table loading takes about 60 us more and the watchdog is widened.
    if ($value$plusargs("ring_period_ns=%f", ring_period))
      cycle_limit += longint'($ceil(7000.0 * ring_period / clk_period));
    clocks_on = 1'b1;
    $display("RUN %s, clk %0.3f ns", test, clk_period);

    // Both resets, then the tables at a fast ring clock
    start_run(test != "model", test == "workload" ? 31 : 9);

    case (test)
      "workload":   run_workload();
      "stalls":     run_stalls();
      "late_ready": run_late_ready();
      "held_ready": run_held_ready();
      "latency":    run_latency();
      "flush":      run_flush();
      "bins":       run_bins();
      "ring":       run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "framing":    run_framing();
      "model":      run_model();
      default:      fail($sformatf("unknown run %s", test));
    endcase

    if (open_swath != null || expect_q.size() != 0)
      fail("a stream was left open at the end of the run");
    report_stream();
    finish_run();
  end

endmodule
