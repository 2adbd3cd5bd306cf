// ============================================================================
// dbe_tb_ref_pkg.sv : reference doses, swath record and table state
// ============================================================================

package dbe_tb_ref_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int SWATH_PX      = 4096;
  localparam int SEG_PX        = 32;
  localparam int SEGMENTS      = 128;
  localparam int ROWS          = 15;
  localparam int REACH         = 7;
  localparam int WIN_COLS      = SEG_PX + 2 * REACH;
  localparam int BINS          = 7;
  localparam int TABLES        = 4;
  localparam int CENTER_DELAY  = 8 * SEGMENTS;
  localparam int LATENCY       = CENTER_DELAY + 12;
  localparam int LATENCY_LIMIT = CENTER_DELAY + 17;

  typedef bit [SWATH_PX-1:0] line_t;
  typedef bit [SEG_PX*5-1:0] dose_beat_t;
  typedef bit                window_t  [ROWS][WIN_COLS];
  typedef bit                outside_t [WIN_COLS];

  // ==========================================================================
  // Ring commands and status word
  // ==========================================================================

  typedef struct packed {
    bit [4:0] base_space;
    bit [4:0] base_line;
    bit       orth_enable;
    bit       diag_enable;
  } config_t;

  localparam bit [23:0] CMD_NOOP  = 24'h000000;
  localparam bit [23:0] CMD_CLEAR = 24'hC00000;

  function automatic bit [23:0] cmd_config(config_t value);
    bit [23:0] word;
    word        = '0;
    word[23:22] = 2'd1;
    word[4:0]   = value.base_space;
    word[9:5]   = value.base_line;
    word[10]    = value.orth_enable;
    word[11]    = value.diag_enable;
    return word;
  endfunction

  function automatic bit [23:0] cmd_table(int index, int width_bin, int gap_bin, int bias);
    bit [23:0] word;
    word        = '0;
    word[23:22] = 2'd2;
    word[21:20] = index[1:0];
    word[19:16] = width_bin[3:0];
    word[15:12] = gap_bin[3:0];
    word[5:0]   = bias[5:0];
    return word;
  endfunction

  typedef struct packed {
    bit       framing_error;
    bit       update_refused;
    bit       transfer_open;
    bit [3:0] bin_count;
    bit       upper_zero;
  } status_t;

  function automatic status_t decode_status(bit [23:0] word);
    status_t status;
    status.framing_error  = word[0];
    status.update_refused = word[1];
    status.transfer_open  = word[2];
    status.bin_count      = word[7:4];
    status.upper_zero     = word[23:8] == '0;
    return status;
  endfunction

  // ==========================================================================
  // Swath record
  // ==========================================================================

  // The lines of one swath as the input stream delivered them, with the
  // cycle of every beat, and how far its dose stream has been checked.
  class dbe_tb_swath;
    int     id;
    line_t  lines [$];
    longint times [$];
    int     beats;
    bit     closed;
    bit     ended;
    bit     aborted;
    bit     cut;
    int     max_out;
    int     min_out;
    int     out;
    longint last_time;
    bit     read_ahead;
    int     first_latency;

    function new(int id);
      this.id            = id;
      this.beats         = 0;
      this.closed        = 0;
      this.ended         = 0;
      this.aborted       = 0;
      this.cut           = 0;
      this.max_out       = -1;
      this.min_out       = 0;
      this.out           = 0;
      this.last_time     = 0;
      this.read_ahead    = 0;
      this.first_latency = -1;
    endfunction

    function void add_beat(bit [SEG_PX-1:0] data, longint time_now);
      int segment;
      segment = beats % SEGMENTS;
      if (segment == 0)
        lines.push_back('0);
      lines[lines.size()-1][SEG_PX*segment +: SEG_PX] = data;
      times.push_back(time_now);
      beats++;
      last_time = time_now;
    endfunction

    function void end_normally();
      closed  = 1;
      ended   = 1;
      max_out = beats;
    endfunction

    // Only beats taken from line 8 of the swath onwards made a dose
    function void end_early(bit by_reset);
      closed  = 1;
      aborted = !by_reset;
      cut     = by_reset;
      if (!ended)
        max_out = (beats > CENTER_DELAY) ? beats - CENTER_DELAY : 0;
    endfunction

    // Lines outside the swath read as space (section 3.3)
    function bit pixel(int line, int column);
      if (line < 0)
        return 0;
      if (line >= lines.size()) begin
        if (!closed)
          read_ahead = 1;
        return 0;
      end
      if (!closed && line == lines.size() - 1 && beats % SEGMENTS != 0 &&
          column >= SEG_PX * (beats % SEGMENTS))
        read_ahead = 1;
      return lines[line][column];
    endfunction

    // Window of section 3.1 for the output beat of one index
    function void window(int index, ref window_t pixels, ref outside_t outside);
      int line;
      int segment;
      line    = index / SEGMENTS;
      segment = index % SEGMENTS;
      for (int column = 0; column < WIN_COLS; column++) begin
        int place;
        place = SEG_PX * segment - REACH + column;
        outside[column] = place < 0 || place >= SWATH_PX;
        for (int row = 0; row < ROWS; row++)
          pixels[row][column] = outside[column] ? 1'b0 : pixel(line - REACH + row, place);
      end
    endfunction

    // The input beat eight lines later made the dose, or a blank beat after
    // the swath's last beat
    function longint producer_time(int index);
      if (index + CENTER_DELAY < times.size())
        return times[index + CENTER_DELAY];
      return last_time;
    endfunction

    function longint input_time(int index);
      return times[index];
    endfunction

    function bit all_out();
      return closed && max_out >= 0 && out >= max_out;
    endfunction
  endclass

  // ==========================================================================
  // Run scan and lookup (section 4)
  // ==========================================================================

  typedef struct packed {
    bit       hit;
    bit [1:0] index;
    bit [2:0] width_bin;
    bit [2:0] gap_bin;
  } lookup_t;

  typedef struct packed {
    bit            value;
    lookup_t [7:0] lookup;
  } scan_t;

  // Rays H+, H-, V+, V-, D1+, D1-, D2+, D2- as row and column steps
  localparam int RAY_ROW [8] = '{0, 0, 1, -1, 1, -1, 1, -1};
  localparam int RAY_COL [8] = '{1, -1, 0, 0, 1, -1, -1, 1};

  // Pixel k of the segment sits at row 7, column 7 + k of the window
  function automatic scan_t scan_window(window_t pixels, outside_t outside, int k);
    scan_t result;
    int    run    [8];
    int    gap    [8];
    bit    sample [8];
    int    width;
    int    axis;

    result = '0;
    result.value = pixels[REACH][REACH + k];

    // Runs and gaps
    for (int ray = 0; ray < 8; ray++) begin
      sample[0] = result.value;
      for (int step = 1; step <= REACH; step++) begin
        int column;
        column = REACH + k + step * RAY_COL[ray];
        sample[step] = outside[column] ? sample[step-1] : pixels[REACH + step * RAY_ROW[ray]][column];
      end
      run[ray] = 0;
      while (run[ray] < REACH && sample[run[ray]+1] == result.value)
        run[ray]++;
      gap[ray] = 0;
      while (run[ray] + gap[ray] < REACH && sample[run[ray]+gap[ray]+1] != result.value)
        gap[ray]++;
    end

    // Binning and table choice
    for (int ray = 0; ray < 8; ray++) begin
      axis  = ray / 2;
      width = run[2*axis] + run[2*axis+1] + 1;
      if (run[ray] < REACH) begin
        result.lookup[ray].hit       = 1;
        result.lookup[ray].index     = 2'((axis >= 2 ? 2 : 0) + (result.value ? 0 : 1));
        result.lookup[ray].width_bin = 3'((width < BINS ? width : BINS) - 1);
        result.lookup[ray].gap_bin   = 3'((gap[ray] < BINS ? gap[ray] : BINS) - 1);
      end
    end
    return result;
  endfunction

  // Gray synthesis (section 4.5)
  function automatic int dose_of(scan_t scan, config_t setting, int bias [8]);
    int orth_sum;
    int diag_sum;
    int diag_term;
    int sum;

    orth_sum = 0;
    diag_sum = 0;
    for (int ray = 0; ray < 4; ray++)
      if (scan.lookup[ray].hit)
        orth_sum += bias[ray];
    for (int ray = 4; ray < 8; ray++)
      if (scan.lookup[ray].hit)
        diag_sum += bias[ray];
    if (!setting.orth_enable)
      orth_sum = 0;
    if (!setting.diag_enable)
      diag_sum = 0;

    // Arithmetic shift, so the division rounds toward minus infinity
    diag_term = (3 * diag_sum) >>> 2;

    sum = (scan.value ? int'(setting.base_line) : int'(setting.base_space)) + orth_sum + diag_term;
    if (sum < 0)
      sum = 0;
    if (sum > 31)
      sum = 31;
    return sum;
  endfunction

  // Bias total of section 4.5 (the sum less the base) and the diagonal sum
  function automatic int total_of(scan_t scan, config_t setting, int bias [8], output int diag_sum);
    int orth_sum;
    orth_sum = 0;
    diag_sum = 0;
    for (int ray = 0; ray < 4; ray++)
      if (scan.lookup[ray].hit)
        orth_sum += bias[ray];
    for (int ray = 4; ray < 8; ray++)
      if (scan.lookup[ray].hit)
        diag_sum += bias[ray];
    if (!setting.orth_enable)
      orth_sum = 0;
    if (!setting.diag_enable)
      diag_sum = 0;
    return orth_sum + ((3 * diag_sum) >>> 2);
  endfunction

  // ==========================================================================
  // Table and configuration state
  // ==========================================================================

  // Each entry and the configuration hold the value before and after their
  // last write. While a write is open a lookup may see either, and once a
  // dose shows the new value every later one must see it too. A dose whose
  // input beat arrived after the due cycle must see the new value.
  //
  // Where the clk edge at which the tiles' copy changes is known (the land
  // edge), a lookup registered at that edge or earlier must see the old
  // entry and a later one the new entry. The dose register, two edges after
  // the lookup, sees the old configuration up to its land edge. The seen
  // masks hold, for the last beat before the land edge (bits 15:0) and the
  // first after it (bits 31:16), the tiles whose dose told old from new.
  class dbe_tb_reference;
    int        entry_old   [TABLES][BINS][BINS];
    int        entry_new   [TABLES][BINS][BINS];
    bit        entry_open  [TABLES][BINS][BINS];
    longint    entry_due   [TABLES][BINS][BINS];
    longint    entry_land  [TABLES][BINS][BINS];
    bit [31:0] entry_seen  [TABLES][BINS][BINS];
    bit        settled_new [TABLES][BINS][BINS];
    config_t   config_old;
    config_t   config_new;
    bit        config_open;
    longint    config_due;
    longint    config_land;
    bit [31:0] config_seen;
    int        hits        [TABLES][BINS][BINS];
    int        resolved_new;

    function new();
      for (int t = 0; t < TABLES; t++)
        for (int w = 0; w < BINS; w++)
          for (int g = 0; g < BINS; g++) begin
            set_entry(t, w, g, 0);
            hits[t][w][g] = 0;
          end
      set_config('0);
      resolved_new = 0;
    endfunction

    function void set_entry(int t, int w, int g, int value);
      entry_old[t][w][g]   = value;
      entry_new[t][w][g]   = value;
      entry_open[t][w][g]  = 0;
      entry_due[t][w][g]   = -1;
      entry_land[t][w][g]  = -1;
      entry_seen[t][w][g]  = '0;
      settled_new[t][w][g] = 0;
    endfunction

    function void set_config(config_t value);
      config_old  = value;
      config_new  = value;
      config_open = 0;
      config_due  = -1;
      config_land = -1;
      config_seen = '0;
    endfunction

    function bit write_entry(int t, int w, int g, int value, longint due);
      if (entry_open[t][w][g])
        return 0;
      entry_new[t][w][g]   = value;
      entry_open[t][w][g]  = entry_old[t][w][g] != value;
      entry_due[t][w][g]   = entry_open[t][w][g] ? due : -1;
      entry_land[t][w][g]  = -1;
      entry_seen[t][w][g]  = '0;
      settled_new[t][w][g] = 0;
      return 1;
    endfunction

    function bit write_config(config_t value, longint due);
      if (config_open)
        return 0;
      config_new  = value;
      config_open = config_old != value;
      config_due  = config_open ? due : -1;
      config_land = -1;
      config_seen = '0;
      return 1;
    endfunction

    // The write has landed by the due cycle
    function void entry_due_at(int t, int w, int g, longint due);
      if (entry_open[t][w][g])
        entry_due[t][w][g] = due;
    endfunction

    function void config_due_at(longint due);
      if (config_open)
        config_due = due;
    endfunction

    function void entry_land_at(int t, int w, int g, longint land);
      if (entry_open[t][w][g])
        entry_land[t][w][g] = land;
    endfunction

    function void config_land_at(longint land);
      if (config_open)
        config_land = land;
    endfunction

    // Takes back an open write that must not have been applied. Fails when
    // a dose has already shown the new value.
    function bit withdraw_entry(int t, int w, int g);
      if (!entry_open[t][w][g])
        return !settled_new[t][w][g];
      entry_new[t][w][g]  = entry_old[t][w][g];
      entry_open[t][w][g] = 0;
      entry_due[t][w][g]  = -1;
      entry_land[t][w][g] = -1;
      return 1;
    endfunction

    function int open_count();
      int count;
      count = config_open;
      for (int t = 0; t < TABLES; t++)
        for (int w = 0; w < BINS; w++)
          for (int g = 0; g < BINS; g++)
            count += entry_open[t][w][g];
      return count;
    endfunction

    function int hit_count();
      int count;
      count = 0;
      for (int t = 0; t < TABLES; t++)
        for (int w = 0; w < BINS; w++)
          for (int g = 0; g < BINS; g++)
            count += (hits[t][w][g] > 0);
      return count;
    endfunction

    function string lookups_text(scan_t scan);
      string text;
      text = $sformatf("value %0d", scan.value);
      for (int ray = 0; ray < 8; ray++)
        if (scan.lookup[ray].hit) begin
          lookup_t entry;
          entry = scan.lookup[ray];
          text = {text, $sformatf(", ray %0d table %0d [%0d][%0d] %0d", ray, entry.index,
                                  entry.width_bin, entry.gap_bin,
                                  entry_old[entry.index][entry.width_bin][entry.gap_bin])};
          if (entry_open[entry.index][entry.width_bin][entry.gap_bin])
            text = {text, $sformatf(" or %0d", entry_new[entry.index][entry.width_bin][entry.gap_bin])};
          if (entry_land[entry.index][entry.width_bin][entry.gap_bin] >= 0)
            text = {text, $sformatf(" landing at edge %0d", entry_land[entry.index][entry.width_bin][entry.gap_bin])};
        end
      return text;
    endfunction

    // Dose of one mix: bit k picks the new value of open item k
    function int mix_dose(scan_t scan, int item_ray [8], int items, int mix, bit config_pick);
      int      bias [8];
      lookup_t entry;
      for (int ray = 0; ray < 8; ray++) begin
        bit pick;
        entry = scan.lookup[ray];
        pick  = 0;
        for (int k = 0; k < items; k++)
          if (scan.lookup[item_ray[k]] == entry)
            pick = mix[k];
        bias[ray] = pick ? entry_new[entry.index][entry.width_bin][entry.gap_bin]
                         : entry_old[entry.index][entry.width_bin][entry.gap_bin];
      end
      return dose_of(scan, config_pick ? config_new : config_old, bias);
    endfunction

    // Checks one dose against every allowed mix of old and new values, and
    // settles the values that only the new side explains. lookup_edge is the
    // clk edge of the pixel's lookup register, or -1 where it is not known.
    function bit check_pixel(scan_t scan, int observed, longint producer, longint lookup_edge,
                             int pixel, bit commit, output int expected);
      int      item_ray [8];
      int      items;
      bit      all_new  [9];
      bit      exact    [9];
      bit      rule     [9];
      bit      matched;
      lookup_t entry;

      // Open entries that this pixel reads, each once
      items = 0;
      for (int ray = 0; ray < 8; ray++) begin
        bit seen;
        entry = scan.lookup[ray];
        seen  = 0;
        for (int k = 0; k < items; k++)
          seen |= scan.lookup[item_ray[k]] == entry;
        if (entry.hit && entry_open[entry.index][entry.width_bin][entry.gap_bin] && !seen) begin
          item_ray[items] = ray;
          items++;
        end
      end

      // Writes whose land edge is known: item k at index k, the configuration at 8
      for (int k = 0; k < 9; k++) begin
        exact[k] = 0;
        rule[k]  = 0;
      end
      for (int k = 0; k < items; k++) begin
        entry    = scan.lookup[item_ray[k]];
        exact[k] = lookup_edge >= 0 && entry_land[entry.index][entry.width_bin][entry.gap_bin] >= 0;
        rule[k]  = lookup_edge > entry_land[entry.index][entry.width_bin][entry.gap_bin];
      end
      exact[8] = config_open && lookup_edge >= 0 && config_land >= 0;
      rule[8]  = lookup_edge + 2 > config_land;

      matched  = 0;
      expected = -1;
      for (int k = 0; k < 9; k++)
        all_new[k] = 1;

      // Bit k of mix picks the new value of item k, bit items the new configuration
      for (int mix = 0; mix < (1 << (items + 1)); mix++) begin
        bit config_pick;
        bit allowed;
        int dose;
        config_pick = mix[items];
        allowed = config_open || !config_pick;
        if (config_open && !config_pick && config_due >= 0 && producer > config_due)
          allowed = 0;
        if (exact[8] && config_pick != rule[8])
          allowed = 0;
        for (int k = 0; k < items; k++) begin
          entry = scan.lookup[item_ray[k]];
          if (!mix[k] && entry_due[entry.index][entry.width_bin][entry.gap_bin] >= 0 &&
              producer > entry_due[entry.index][entry.width_bin][entry.gap_bin])
            allowed = 0;
          if (exact[k] && mix[k] != rule[k])
            allowed = 0;
        end
        if (allowed) begin
          dose = mix_dose(scan, item_ray, items, mix, config_pick);
          if (expected < 0)
            expected = dose;
          if (dose == observed) begin
            matched = 1;
            for (int k = 0; k < items; k++)
              if (!mix[k])
                all_new[k] = 0;
            if (!config_pick)
              all_new[8] = 0;
          end
        end
      end

      if (!matched || !commit)
        return matched;

      // Beats on either side of a land edge whose dose tells old from new
      begin
        int rule_mix;
        int rule_dose;
        rule_mix = 0;
        for (int k = 0; k < items; k++)
          if (exact[k] && rule[k])
            rule_mix |= 1 << k;
        rule_dose = mix_dose(scan, item_ray, items, rule_mix, exact[8] && rule[8]);
        for (int k = 0; k < items; k++) begin
          longint offset;
          entry  = scan.lookup[item_ray[k]];
          offset = lookup_edge - entry_land[entry.index][entry.width_bin][entry.gap_bin];
          if (exact[k] && (offset == 0 || offset == 1) &&
              mix_dose(scan, item_ray, items, rule_mix ^ (1 << k), exact[8] && rule[8]) != rule_dose)
            entry_seen[entry.index][entry.width_bin][entry.gap_bin][16 * offset + pixel / 2] = 1;
        end
        if (exact[8] && (lookup_edge + 2 - config_land == 0 || lookup_edge + 2 - config_land == 1) &&
            mix_dose(scan, item_ray, items, rule_mix, !rule[8]) != rule_dose)
          config_seen[16 * (lookup_edge + 2 - config_land) + pixel / 2] = 1;
      end

      // Settled as new. A write is left open through the first beat after
      // its land edge, so that every pixel of that beat is judged.
      for (int k = 0; k < items; k++) begin
        entry = scan.lookup[item_ray[k]];
        if (all_new[k] && !(exact[k] && lookup_edge == entry_land[entry.index][entry.width_bin][entry.gap_bin] + 1)) begin
          entry_old[entry.index][entry.width_bin][entry.gap_bin]   = entry_new[entry.index][entry.width_bin][entry.gap_bin];
          entry_open[entry.index][entry.width_bin][entry.gap_bin]  = 0;
          entry_due[entry.index][entry.width_bin][entry.gap_bin]   = -1;
          entry_land[entry.index][entry.width_bin][entry.gap_bin]  = -1;
          settled_new[entry.index][entry.width_bin][entry.gap_bin] = 1;
          resolved_new++;
        end
      end
      if (config_open && all_new[8] && !(exact[8] && lookup_edge + 2 == config_land + 1)) begin
        config_old  = config_new;
        config_open = 0;
        config_due  = -1;
        config_land = -1;
        resolved_new++;
      end

      // Entries addressed
      for (int ray = 0; ray < 8; ray++) begin
        entry = scan.lookup[ray];
        if (entry.hit)
          hits[entry.index][entry.width_bin][entry.gap_bin]++;
      end
      return 1;
    endfunction
  endclass

  // ==========================================================================
  // Bitmaps
  // ==========================================================================

  // Runs of random length, each line drawn from the one before it
  function automatic line_t random_line(line_t previous, int max_run);
    line_t line;
    int    column;
    int    mode;
    bit    value;

    mode = $urandom_range(9);
    if (mode < 3) begin
      line = previous;
      if (mode == 1)
        line = previous << 1;
      if (mode == 2)
        line = previous >> 1;
      for (int flip = 0; flip < 6; flip++) begin
        int place;
        place = $urandom_range(SWATH_PX - 1);
        line[place] = !line[place];
      end
      return line;
    end

    line   = '0;
    column = 0;
    value  = 1'($urandom_range(1));
    while (column < SWATH_PX) begin
      int length;
      length = $urandom_range(max_run, 1);
      for (int k = 0; k < length && column < SWATH_PX; k++) begin
        line[column] = value;
        column++;
      end
      value = !value;
    end
    if (mode == 9)
      for (int k = 0; k < SWATH_PX; k++)
        if ($urandom_range(3) == 0)
          line[k] = 1'($urandom_range(1));
    return line;
  endfunction

  // Vertical stripes of every width and gap from 1 to BINS. On such stripes
  // the diagonal rays see the same runs as the horizontal ones, so the ends
  // of the stripes address every entry of all four tables.
  function automatic line_t bin_pattern_line(int offset);
    line_t line;
    int    column;
    line   = '0;
    column = offset;
    for (int width = 1; width <= BINS; width++)
      for (int gap = 1; gap <= BINS; gap++) begin
        for (int k = 0; k < width; k++)
          if (column + k < SWATH_PX)
            line[column + k] = 1'b1;
        column += width + gap;
      end
    return line;
  endfunction

  // Lines of runs from 1 to max_run pixels, from a fixed generator so that
  // the swath does not depend on the run's seed
  function automatic void fixed_lines(int count, int max_run, int unsigned start, ref line_t lines [$]);
    int unsigned state;
    state = start;
    lines.delete();
    for (int k = 0; k < count; k++) begin
      line_t line;
      int    column;
      bit    value;
      state  = state * 1103515245 + 12345;
      value  = state[16];
      column = 0;
      while (column < SWATH_PX) begin
        int length;
        state  = state * 1103515245 + 12345;
        length = 1 + int'(state >> 16) % max_run;
        for (int j = 0; j < length && column < SWATH_PX; j++) begin
          line[column] = value;
          column++;
        end
        value = !value;
      end
      lines.push_back(line);
    end
  endfunction

  // Thirteen fields of vertical stripes, each nine or ten segments wide.
  // Fields 0 to 6 hold lines of width 1 to 7 with gaps of 1, and fields 7
  // to 12 lines of width 1 with gaps of 2 to 7. Every tile therefore has a
  // line pixel in fields 0 to 6 and a space pixel in fields 0 and 7 to 12.
  localparam int FIELDS = 13;

  function automatic int field_start(int field);
    return field * SEGMENTS / FIELDS;
  endfunction

  function automatic line_t field_line();
    line_t line;
    for (int field = 0; field < FIELDS; field++) begin
      int width;
      int gap;
      width = field < 7 ? field + 1 : 1;
      gap   = field < 7 ? 1 : field - 5;
      for (int column = SEG_PX * field_start(field); column < SEG_PX * field_start(field + 1); column++)
        line[column] = (column - SEG_PX * field_start(field)) % (width + gap) < width;
    end
    return line;
  endfunction

  // Features that touch or cross both sides of the swath
  function automatic line_t side_line(line_t base, int line_number);
    line_t line;
    int    width;
    line  = base;
    width = 1 + (line_number % 9);
    for (int k = 0; k < 24; k++) begin
      line[k]                = (k < width) || (k >= width + 3 && k < width + 5);
      line[SWATH_PX - 1 - k] = (k < 10 - width) || (k >= 12 && k < 12 + width);
    end
    return line;
  endfunction

endpackage
