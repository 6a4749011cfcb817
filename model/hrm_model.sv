package hrm_model_pkg;

  import hrm_pkg::*;

  localparam int RAYS        = SLICES * SLOTS;
  localparam int OPEN_END    = 32'h3FFF_FFFF;   // window whose end is not known yet
  localparam int COUNT_SLACK = 8;               // edges from an event to its counter register
  localparam int REPORT_TIME = 16;
  localparam int LATE_REPORT = 4000;            // completion behind a zero-field record
  localparam int LAUNCH_REACH = 2;              // edges from a launch to the warp counts
  localparam int LAUNCH_WAIT  = 2;              // more while records may read the banks

  // DISTANCES AND RECORD FIELDS

  function automatic bit is_nan(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 23'd0;
  endfunction

  function automatic logic [31:0] distance_key(logic [31:0] value);
    if (!is_nan(value) && value[31])
      return 32'd0;
    return value;
  endfunction

  function automatic logic [15:0] fp32_to_fp16(logic [31:0] value);
    logic        sign;
    int          exponent;
    int          biased;
    int          shift;
    longint      significand;
    longint      kept;
    longint      rest;
    longint      half;

    sign = value[31];
    if (value[30:23] == 8'hFF)
      return (value[22:0] != 0) ? {sign, 15'h7E00} : {sign, 15'h7C00};
    if (value[30:23] == 8'h00)
      return {sign, 15'h0000};

    exponent    = int'(value[30:23]) - 127;
    significand = longint'({1'b1, value[22:0]});

    // normal range
    if (exponent >= -14) begin
      kept = significand >> 13;
      rest = significand & 64'h1FFF;
      if (rest > 64'h1000 || (rest == 64'h1000 && kept[0]))
        kept++;
      biased = exponent + 15;
      if (kept == 64'h800) begin
        kept = 64'h400;
        biased++;
      end
      if (biased >= 31)
        return {sign, 15'h7C00};
      return {sign, biased[4:0], kept[9:0]};
    end

    // subnormal range, in units of 2^-24
    shift = -exponent - 1;
    if (shift > 24)
      return {sign, 15'h0000};
    kept = significand >> shift;
    rest = significand & ((64'd1 << shift) - 1);
    half = 64'd1 << (shift - 1);
    if (rest > half || (rest == half && kept[0]))
      kept++;
    return {sign, kept[14:0]};
  endfunction

  typedef struct {
    bit          active;
    bit          hit;
    bit          instance_set;
    logic [31:0] closest;
    logic [95:0] body;
    logic [31:0] hit_instance;
    logic [31:0] instance_now;
  } slot_state_t;

  function automatic slot_state_t idle_slot();
    slot_state_t state;
    state.active       = 0;
    state.hit          = 0;
    state.instance_set = 0;
    state.closest      = FP32_POS_INF;
    state.body         = '0;
    state.hit_instance = '0;
    state.instance_now = '0;
    return state;
  endfunction

  function automatic logic [31:0] record_field(slot_state_t state, int index);
    if (!state.hit) begin
      case (index)
        0:       return MISS_DIST;
        1:       return MISS_BARY;
        2:       return MISS_PRIM;
        default: return MISS_INSTANCE;
      endcase
    end
    case (index)
      0:       return state.closest;
      1:       return {fp32_to_fp16(state.body[BARY_V_LSB +: 32]), fp32_to_fp16(state.body[BARY_U_LSB +: 32])};
      2:       return {state.body[KIND_LSB +: 4], state.body[GEOM_LSB +: 8], state.body[PRIM_LSB +: 20]};
      default: return state.hit_instance;
    endcase
  endfunction

  // COUNTERS

  // An event is taken by its counter at one edge in [first, last].
  class count_event;
    int first;
    int last;
    bit maybe;

    function new(int first, int last, bit maybe);
      this.first = first;
      this.last  = last;
      this.maybe = maybe;
    endfunction
  endclass

  // A read-to-clear counter seen through windows of uncertain timing.
  class event_counter;
    count_event events[$];
    int         clear_first;
    int         clear_last;
    int         older_first;

    function new();
      restart(0);
    endfunction

    function void restart(int edge_index);
      events.delete();
      clear_first = edge_index;
      clear_last  = edge_index + 1;
      older_first = edge_index;
    endfunction

    function void add(count_event item);
      events.push_back(item);
    endfunction

    function void clear(int first, int last);
      older_first = clear_first;
      clear_first = first;
      clear_last  = last;
      while (events.size() > 0 && events[0].last < older_first && events[0].last != OPEN_END)
        void'(events.pop_front());
    endfunction

    function void close_clear(int last);
      clear_last = last;
    endfunction

    function void bounds(int read_first, int read_last, output int low, output int high);
      low  = 0;
      high = 0;
      foreach (events[i]) begin
        if (clear_last < read_first) begin
          if (!events[i].maybe && events[i].first >= clear_last && events[i].last <= read_first)
            low++;
          if (events[i].last >= clear_first && events[i].first <= read_last)
            high++;
        end else if (events[i].last >= older_first && events[i].first <= read_last) begin
          high++;
        end
      end
      if (low > 16'hFFFF)
        low = 16'hFFFF;
      if (high > 16'hFFFF)
        high = 16'hFFFF;
    endfunction
  endclass

  // QUEUE ENTRIES

  class fifo_entry;
    int          position;
    int          accept_edge;
    int          slot;
    bit          changes;        // tri, instance or done for an active slot
    bit          is_done;
    bit          counts_error;
    bit          unknown_type;
    slot_state_t after;
    int          records_before;
    count_event  error_event;

    function new();
      changes        = 0;
      is_done        = 0;
      counts_error   = 0;
      unknown_type   = 0;
      records_before = 0;
      error_event    = null;
    endfunction
  endclass

  class box_entry;
    int          ray;
    logic [7:0]  tag;
    logic [31:0] distance;
    int          accept_edge;
    int          ahead;
  endclass

  class answer_entry;
    int          edge_index;
    int          accept_edge;
    int          ray;
    logic [7:0]  tag;
    bit          may_prune;      // some possible issue point sees the box beyond the closest hit
    bit          may_keep;
    string       detail;
  endclass

  class record_entry;
    int          ray;
    int          warp;
    int          lane;
    int          port;
    logic [7:0]  base_register;
    logic [3:0]  remaining;
    logic [31:0] value [4];
    int          done_position;
    bit          started;

    function new();
      started = 0;
    endfunction
  endclass

  class completion_entry;
    int warp;
    int edge_index;
    int deadline;
    int due_edge;                // report owed at this edge, behind a warp that completed with it
    bit unconfirmed;
    bit flagged;

    function new();
      due_edge = -1;
      flagged  = 0;
    endfunction
  endclass

  // The warp side of a launch, settled one edge late, once the report it may precede is known.
  class launch_event;
    int warp;
    int edge_index;
    bit accepted;
    bit last;
  endclass

  // Edges at which a launch taken before them has not yet reached the warp counts.
  class launch_hold;
    int taken;
    int reach;
  endclass

  class ctrl_change;
    int first;
    int last;
    bit value;
  endclass

  typedef struct {
    int         warp;
    int         lane;
    logic [7:0] base_register;
    logic [3:0] fields;
  } destination_t;

  // REFERENCE MODEL

  class hrm_model;

    int              edge_index;
    int              errors;
    int              print_limit;

    // top ray state
    bit              top_active      [RAYS];
    bit              top_unconfirmed [RAYS];
    destination_t    destination     [RAYS];

    // slices
    slot_state_t     base_state      [SLICES][SLOTS];
    slot_state_t     order_state     [SLICES][SLOTS];
    fifo_entry       fifo            [SLICES][$];
    box_entry        boxes           [SLICES][$];
    answer_entry     answers         [SLICES][$];
    logic [9:0]      held_ray        [SLICES];   // answer fields while prune_valid is low
    logic [7:0]      held_tag        [SLICES];
    logic            held_skip       [SLICES];
    int              accepted        [SLICES];
    int              issued_low      [SLICES];
    int              issued_high     [SLICES];
    int              low_before      [SLICES];
    int              high_before     [SLICES];
    int              records_made    [SLICES];
    int              records_finished[SLICES];
    int              boxes_answered;
    int              boxes_loose;        // answer allowed both ways by an unseen done stall
    int              max_box_latency;

    // writer and warps
    record_entry     records         [int];
    int              port_record     [2];
    int              warp_count      [WARPS];
    int              warp_unconfirmed[WARPS];
    bit              warp_last       [WARPS];   // cleared by the report, not by the completion
    launch_hold      warp_holds      [WARPS][$];
    int              unconfirmed_rays[WARPS][$];
    int              unconfirmed_done[WARPS][$];
    completion_entry completions     [$];
    launch_event     launch_news     [$];
    int              touched_warps   [$];
    int              writes_seen;
    int              records_seen;
    int              reports_seen;
    int              delayed_completions;   // pending completions that a counted launch took back
    int              repeated_lasts;        // last launches for a warp already pending
    int              held_reports;          // reports another warp passed or that came late, held by a launch

    // registers
    event_counter    refused;
    event_counter    inactive        [SLICES];
    event_counter    unknown         [SLICES];
    ctrl_change      ctrl_history    [$];
    bit              ctrl_start;
    bit              write_pending;
    logic [11:0]     write_address;
    logic [31:0]     write_data;
    logic [3:0]      write_strobe;
    int              write_first;
    logic [31:0]     status_value;

    // ready prediction for the cycle after this edge
    bit              ready_must;
    bit              ready_may;

    // news for the traffic generator
    int              freed_rays      [$];
    int              reported_warps  [$];

    function new();
      print_limit     = 40;
      errors          = 0;
      boxes_answered  = 0;
      boxes_loose     = 0;
      max_box_latency = 0;
      writes_seen     = 0;
      records_seen    = 0;
      reports_seen    = 0;
      delayed_completions = 0;
      repeated_lasts      = 0;
      held_reports        = 0;
      refused     = new();
      foreach (inactive[s]) begin
        inactive[s] = new();
        unknown[s]  = new();
      end
      status_value = 0;
      reset(0);
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= print_limit)
        $display("BENCH ERROR edge %0d: %s", edge_index, text);
    endfunction

    // RESET

    function void reset(int at_edge);
      slot_state_t idle;
      idle = idle_slot();
      edge_index = at_edge;
      foreach (top_active[r]) begin
        top_active[r]      = 0;
        top_unconfirmed[r] = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int t = 0; t < SLOTS; t++) begin
          base_state[s][t]  = idle;
          order_state[s][t] = idle;
        end
        fifo[s].delete();
        boxes[s].delete();
        answers[s].delete();
        held_ray[s]         = 10'(s);
        held_tag[s]         = 8'h00;
        held_skip[s]        = 1'b0;
        accepted[s]         = 0;
        issued_low[s]       = 0;
        issued_high[s]      = 0;
        low_before[s]       = 0;
        high_before[s]      = 0;
        records_made[s]     = 0;
        records_finished[s] = 0;
        inactive[s].restart(at_edge);
        unknown[s].restart(at_edge);
      end
      records.delete();
      port_record[0] = -1;
      port_record[1] = -1;
      foreach (warp_count[w]) begin
        warp_count[w]       = 0;
        warp_unconfirmed[w] = 0;
        warp_last[w]        = 0;
        warp_holds[w].delete();
        unconfirmed_rays[w].delete();
        unconfirmed_done[w].delete();
      end
      completions.delete();
      launch_news.delete();
      touched_warps.delete();
      refused.restart(at_edge);
      ctrl_history.delete();
      ctrl_start    = 1;
      write_pending = 0;
      freed_rays.delete();
      reported_warps.delete();
      ready_must = 1;
      ready_may  = 1;
    endfunction

    // STATE QUERIES

    function slot_state_t state_at(int slice, int slot, int prefix);
      slot_state_t state;
      state = base_state[slice][slot];
      foreach (fifo[slice][i]) begin
        if (fifo[slice][i].position >= prefix)
          break;
        if (fifo[slice][i].changes && fifo[slice][i].slot == slot)
          state = fifo[slice][i].after;
      end
      return state;
    endfunction

    function bit slot_busy(int ray);
      int slice;
      int slot;
      slice = ray % SLICES;
      slot  = ray / SLICES;
      foreach (fifo[slice][i])
        if (fifo[slice][i].slot == slot && !fifo[slice][i].unknown_type)
          return 1;
      foreach (boxes[slice][i])
        if (boxes[slice][i].ray == ray)
          return 1;
      return 0;
    endfunction

    function int outstanding_records();
      int total;
      total = 0;
      for (int s = 0; s < SLICES; s++)
        total += records_made[s] - records_finished[s];
      return total;
    endfunction

    // Zero-field records of a warp without its last launch are never confirmed, and do not count.
    function bit idle();
      if (records.size() != 0 || completions.size() != 0 || launch_news.size() != 0)
        return 0;
      for (int s = 0; s < SLICES; s++)
        if (boxes[s].size() != 0 || answers[s].size() != 0 || issued_low[s] != accepted[s])
          return 0;
      return 1;
    endfunction

    function void prune_values(int first, int last, output bit can_zero, output bit can_one);
      bit value;
      value    = ctrl_start;
      can_zero = 0;
      can_one  = 0;
      foreach (ctrl_history[i])
        if (ctrl_history[i].last < first)
          value = ctrl_history[i].value;
      if (value)
        can_one = 1;
      else
        can_zero = 1;
      foreach (ctrl_history[i]) begin
        if (ctrl_history[i].last >= first && ctrl_history[i].first <= last) begin
          if (ctrl_history[i].value)
            can_one = 1;
          else
            can_zero = 1;
        end
      end
    endfunction

    // EDGE STEPS

    function void begin_edge(int at_edge);
      edge_index = at_edge;
      for (int s = 0; s < SLICES; s++) begin
        low_before[s]  = issued_low[s];
        high_before[s] = issued_high[s];
      end
      for (int w = 0; w < WARPS; w++)
        while (warp_holds[w].size() > 0 && warp_holds[w][0].reach < at_edge - 1)
          void'(warp_holds[w].pop_front());

      // A report that a launch holds back gets one more cycle for every cycle it is held.
      foreach (completions[i]) begin
        if (held(completions[i].warp, at_edge - 1, -1))
          completions[i].deadline++;
        if (!completions[i].flagged && at_edge > completions[i].deadline) begin
          completions[i].flagged = 1;
          fail($sformatf("warp %0d completed at edge %0d and was not reported by edge %0d",
                         completions[i].warp, completions[i].edge_index, completions[i].deadline));
        end
      end
    endfunction

    function void check_prune(logic [3:0] valid, logic [39:0] ray, logic [31:0] tag, logic [3:0] skip);
      answer_entry expected;
      bit          prune_zero;
      bit          prune_one;
      bit          allow_zero;
      bit          allow_one;
      for (int s = 0; s < SLICES; s++) begin
        while (answers[s].size() > 0 && answers[s][0].edge_index < edge_index) begin
          fail($sformatf("slice %0d answer for ray %0d due at edge %0d was skipped", s,
                         answers[s][0].ray, answers[s][0].edge_index));
          void'(answers[s].pop_front());
        end
        if (answers[s].size() > 0 && answers[s][0].edge_index == edge_index) begin
          expected = answers[s].pop_front();
          boxes_answered++;
          if (edge_index - expected.accept_edge > max_box_latency)
            max_box_latency = edge_index - expected.accept_edge;
          prune_values(expected.edge_index - 5, expected.edge_index, prune_zero, prune_one);
          allow_one  = expected.may_prune && prune_one;
          allow_zero = expected.may_keep || (expected.may_prune && prune_zero);
          if (!valid[s]) begin
            fail($sformatf("slice %0d: no answer for ray %0d tag %02h taken at edge %0d", s,
                           expected.ray, expected.tag, expected.accept_edge));
          end else begin
            if (ray[10*s +: 10] != expected.ray[9:0] || tag[8*s +: 8] != expected.tag)
              fail($sformatf("slice %0d answer: ray %0d tag %02h, expected ray %0d tag %02h", s,
                             ray[10*s +: 10], tag[8*s +: 8], expected.ray, expected.tag));
            if ((skip[s] && !allow_one) || (!skip[s] && !allow_zero))
              fail($sformatf("slice %0d ray %0d tag %02h taken at edge %0d: skip %0b, expected %0b (%s prune_en %0b%0b)", s,
                             expected.ray, expected.tag, expected.accept_edge, skip[s], !skip[s], expected.detail,
                             prune_zero, prune_one));
          end
        end else if (valid[s]) begin
          fail($sformatf("slice %0d: unexpected answer ray %0d tag %02h", s, ray[10*s +: 10], tag[8*s +: 8]));
        end

        // fields between answers
        if (valid[s]) begin
          held_ray[s]  = ray[10*s +: 10];
          held_tag[s]  = tag[8*s +: 8];
          held_skip[s] = skip[s];
        end else if (ray[10*s +: 10] !== held_ray[s] || tag[8*s +: 8] !== held_tag[s] || skip[s] !== held_skip[s]) begin
          fail($sformatf("slice %0d between answers: ray %0d tag %02h skip %b, expected ray %0d tag %02h skip %b", s,
                         ray[10*s +: 10], tag[8*s +: 8], skip[s], held_ray[s], held_tag[s], held_skip[s]));
          held_ray[s]  = ray[10*s +: 10];
          held_tag[s]  = tag[8*s +: 8];
          held_skip[s] = skip[s];
        end
      end
    endfunction

    // A report seen before this edge rose at the edge before it. Launches taken before that edge
    // count toward the completion it reports, and one taken at that edge starts the next round,
    // so the warp side of a launch is settled only after the report has been checked.
    function void check_launch_done(bit valid, logic [5:0] warp);
      int rise_edge;
      rise_edge = edge_index - 1;
      check_due(valid, int'(warp), rise_edge);
      if (valid)
        take_report(int'(warp), rise_edge);
      settle_launches();
    endfunction

    function void take_report(int warp, int rise_edge);
      int              found;
      completion_entry entry;
      found = completion_of(warp);
      if (found < 0) begin
        fail($sformatf("launch_done for warp %0d, which has no completion to report", warp));
        return;
      end
      entry = completions[found];
      completions.delete(found);
      foreach (completions[i]) begin
        if (completions[i].warp < warp && completions[i].edge_index <= entry.edge_index && !completions[i].flagged &&
            !completions[i].unconfirmed && !entry.unconfirmed) begin
          if (held(completions[i].warp, rise_edge, completions[i].edge_index))
            held_reports++;
          else
            fail($sformatf("warp %0d reported before warp %0d, pending since edge %0d",
                           warp, completions[i].warp, completions[i].edge_index));
        end
        if (completions[i].warp > warp && completions[i].edge_index == entry.edge_index &&
            !completions[i].unconfirmed && !entry.unconfirmed && completions[i].due_edge < 0)
          completions[i].due_edge = edge_index + 1;
        completions[i].deadline++;
      end
      warp_last[warp] = 0;
      if (entry.unconfirmed)
        confirm_warp(warp);
      reports_seen++;
      reported_warps.push_back(warp);
    endfunction

    // Two warps that complete at one edge are reported in successive cycles, unless a lower
    // warp takes the cycle or a launch holds the report back.
    function void check_due(bit valid, int warp, int rise_edge);
      foreach (completions[i]) begin
        if (completions[i].due_edge != edge_index || (valid && completions[i].warp == warp))
          continue;
        if (valid && warp < completions[i].warp) begin
          completions[i].due_edge++;
        end else begin
          completions[i].due_edge = -1;
          if (held(completions[i].warp, rise_edge, completions[i].edge_index))
            held_reports++;
          else
            fail($sformatf("warp %0d completed at edge %0d with a lower warp and was not reported in the cycle after it",
                           completions[i].warp, completions[i].edge_index));
        end
      end
    endfunction

    function void settle_launches();
      launch_event news;
      int          found;
      while (launch_news.size() > 0) begin
        news = launch_news.pop_front();
        found = completion_of(news.warp);
        if (news.accepted) begin
          warp_count[news.warp]++;
          if (found >= 0) begin
            completions.delete(found);
            delayed_completions++;
          end
        end else if (news.last && found >= 0) begin
          repeated_lasts++;
        end
        if (news.last)
          warp_last[news.warp] = 1;
        note_completion(news.warp, news.edge_index);
      end
    endfunction

    function void note_completion(int warp, int at_edge);
      completion_entry entry;
      if (!warp_last[warp] || warp_count[warp] != warp_unconfirmed[warp] || completion_of(warp) >= 0)
        return;
      entry             = new();
      entry.warp        = warp;
      entry.edge_index  = at_edge;
      entry.unconfirmed = warp_unconfirmed[warp] != 0;
      entry.deadline    = at_edge + (entry.unconfirmed ? LATE_REPORT : REPORT_TIME);
      completions.push_back(entry);
    endfunction

    function int completion_of(int warp);
      foreach (completions[i])
        if (completions[i].warp == warp)
          return i;
      return -1;
    endfunction

    // A launch holds back its warp's report from the edge after it is taken until it reaches the
    // counts. Only launches after the warp's completion excuse a report out of order, because
    // those up to it belong to the completion.
    function bit held(int warp, int at_edge, int after_edge);
      foreach (warp_holds[warp][i])
        if (warp_holds[warp][i].taken > after_edge && warp_holds[warp][i].taken < at_edge &&
            at_edge <= warp_holds[warp][i].reach)
          return 1;
      return 0;
    endfunction

    // Zero-field records finish at a cycle the ports do not show; the warp report proves it.
    function void confirm_warp(int warp);
      int ray;
      int position;
      while (unconfirmed_rays[warp].size() > 0) begin
        ray      = unconfirmed_rays[warp].pop_front();
        position = unconfirmed_done[warp].pop_front();
        issued_through(ray % SLICES, position);
        top_active[ray]      = 0;
        top_unconfirmed[ray] = 0;
        records_finished[ray % SLICES]++;
        warp_count[warp]--;
        freed_rays.push_back(ray);
      end
      warp_unconfirmed[warp] = 0;
    endfunction

    // A written record proves that its done, and every word before it, has been issued.
    function void issued_through(int slice, int position);
      fifo_entry entry;
      if (issued_high[slice] <= position) begin
        fail($sformatf("slice %0d: record of the word at FIFO position %0d seen before it could be issued", slice, position));
        return;
      end
      while (issued_low[slice] <= position) begin
        entry = fifo[slice].pop_front();
        if (entry.changes)
          base_state[slice][entry.slot] = entry.after;
        if (entry.error_event != null)
          entry.error_event.last = edge_index + COUNT_SLACK;
        issued_low[slice]++;
      end
    endfunction

    // A word taken at edge E moves from the lane register into the FIFO at edge E+1 or later, so its
    // earliest issue cycle ends at E+2. A later move still leaves FIFO_DEPTH - 8 or more words ahead of
    // it, so this rule holds for any depth of 9 or more.
    function bit reached_fifo(fifo_entry entry);
      return entry.accept_edge <= edge_index - 2;
    endfunction

    function void issue_step();
      box_entry    box;
      answer_entry answer;
      slot_state_t state;
      fifo_entry   entry;
      bit          seen_active;
      bit          seen_inactive;
      bit          stall;
      int          slot;

      for (int s = 0; s < SLICES; s++) begin
        if (boxes[s].size() > 0) begin
          box  = boxes[s].pop_front();
          slot = box.ray / SLICES;
          answer             = new();
          answer.edge_index  = edge_index + 4;
          answer.accept_edge = box.accept_edge;
          answer.ray         = box.ray;
          answer.tag         = box.tag;
          answer.may_prune   = 0;
          answer.may_keep    = 0;
          answer.detail      = "";
          seen_active        = 0;
          seen_inactive      = 0;
          for (int n = issued_low[s]; n <= issued_high[s]; n++) begin
            state = state_at(s, slot, n);
            answer.detail = {answer.detail, $sformatf("prefix %0d active %0b hit %0b closest %08h; ",
                                                      n, state.active, state.hit, state.closest)};
            if (state.active)
              seen_active = 1;
            else
              seen_inactive = 1;
            if (state.active && state.hit && !is_nan(box.distance) && distance_key(box.distance) > state.closest)
              answer.may_prune = 1;
            else
              answer.may_keep = 1;
          end
          answer.detail = {answer.detail, $sformatf("box %08h", box.distance)};
          if (answer.may_prune && answer.may_keep)
            boxes_loose++;
          answers[s].push_back(answer);
          if (answer.edge_index - box.accept_edge != 5 + box.ahead)
            fail($sformatf("slice %0d box for ray %0d taken at edge %0d with %0d boxes ahead is answered at edge %0d", s,
                           box.ray, box.accept_edge, box.ahead, answer.edge_index));
          if (seen_inactive) begin
            count_event item;
            item = new(edge_index, edge_index + COUNT_SLACK, seen_active);
            inactive[s].add(item);
          end
        end else begin
          // fastest path: the FIFO head is issued every free cycle
          if (issued_high[s] < accepted[s] && reached_fifo(fifo[s][issued_high[s] - issued_low[s]])) begin
            entry = fifo[s][issued_high[s] - issued_low[s]];
            if (entry.counts_error) begin
              entry.error_event = new(edge_index, OPEN_END, 0);
              if (entry.unknown_type)
                unknown[s].add(entry.error_event);
              else
                inactive[s].add(entry.error_event);
            end
            issued_high[s]++;
          end

          // slowest path: a done may wait while four records are not written
          if (issued_low[s] < accepted[s] && reached_fifo(fifo[s][0])) begin
            entry = fifo[s][0];
            stall = entry.is_done && (entry.records_before - records_finished[s] >= DRAIN_DEPTH);
            if (!stall) begin
              if (entry.changes)
                base_state[s][entry.slot] = entry.after;
              if (entry.error_event != null)
                entry.error_event.last = edge_index + COUNT_SLACK;
              void'(fifo[s].pop_front());
              issued_low[s]++;
            end
          end
        end
      end
    endfunction

    function void accept_word(logic [WORD_W-1:0] word);
      logic [2:0]  kind;
      int          ray;
      int          slice;
      int          slot;
      logic [31:0] distance;
      logic [95:0] body;
      box_entry    box;
      fifo_entry   entry;
      slot_state_t state;

      kind     = word[TYPE_LSB +: 3];
      ray      = int'(word[RAY_LSB +: RAY_W]);
      slice    = ray % SLICES;
      slot     = ray / SLICES;
      distance = word[DIST_LSB +: 32];
      body     = word[BODY_LSB +: BODY_W];

      if (kind == MSG_BOX) begin
        box             = new();
        box.ray         = ray;
        box.tag         = body[7:0];
        box.distance    = distance;
        box.accept_edge = edge_index;
        box.ahead       = 0;
        foreach (boxes[slice][i])
          if (boxes[slice][i].accept_edge == edge_index)
            box.ahead++;
        if (boxes[slice].size() > box.ahead)
          fail($sformatf("slice %0d took a box for ray %0d while %0d older boxes wait", slice, ray,
                         boxes[slice].size() - box.ahead));
        boxes[slice].push_back(box);
        return;
      end

      entry                = new();
      entry.position       = accepted[slice];
      entry.accept_edge    = edge_index;
      entry.slot           = slot;
      entry.records_before = records_made[slice];
      entry.is_done        = (kind == MSG_DONE);
      state                = order_state[slice][slot];

      if (kind > MSG_DONE) begin
        entry.counts_error = 1;
        entry.unknown_type = 1;
      end else if (!state.active) begin
        entry.counts_error = 1;
      end else begin
        entry.changes = 1;
        case (kind)
          MSG_TRI: begin
            if (!is_nan(distance) && distance_key(distance) < (state.hit ? state.closest : FP32_POS_INF)) begin
              state.hit          = 1;
              state.closest      = distance_key(distance);
              state.body         = body;
              state.hit_instance = state.instance_set ? state.instance_now : 32'd0;
            end
          end
          MSG_INST: begin
            state.instance_now = body[31:0];
            state.instance_set = 1;
          end
          default: begin
            make_record(ray, state, entry.position);
            records_made[slice]++;
            state.active = 0;
          end
        endcase
      end

      entry.after                = state;
      order_state[slice][slot]   = state;
      fifo[slice].push_back(entry);
      accepted[slice]++;
      if (accepted[slice] - issued_high[slice] > FIFO_DEPTH)
        fail($sformatf("slice %0d FIFO holds more than %0d words", slice, FIFO_DEPTH));
    endfunction

    function void make_record(int ray, slot_state_t state, int position);
      record_entry  item;
      destination_t target;
      int           key;
      target = destination[ray];
      if (target.fields == 0) begin
        warp_unconfirmed[target.warp]++;
        unconfirmed_rays[target.warp].push_back(ray);
        unconfirmed_done[target.warp].push_back(position);
        top_unconfirmed[ray] = 1;
        touched_warps.push_back(target.warp);
        return;
      end
      item               = new();
      item.ray           = ray;
      item.warp          = target.warp;
      item.lane          = target.lane;
      item.port          = target.lane / 16;
      item.base_register = target.base_register;
      item.remaining     = target.fields;
      item.done_position = position;
      for (int i = 0; i < 4; i++)
        item.value[i] = record_field(state, i);
      key = target.warp * 32 + target.lane;
      if (records.exists(key))
        fail($sformatf("bench: two records for warp %0d lane %0d", target.warp, target.lane));
      records[key] = item;
    endfunction

    function void rbw_write(int port, logic [5:0] warp, logic [7:0] register_number, logic [15:0] mask, logic [511:0] data);
      int          lane;
      int          key;
      int          field;
      logic [31:0] value;
      record_entry item;

      writes_seen++;
      if ($countones(mask) != 1) begin
        fail($sformatf("port %0d write with lane mask %04h", port, mask));
        return;
      end
      lane  = 0;
      for (int i = 0; i < 16; i++)
        if (mask[i])
          lane = port * 16 + i;
      value = data[31:0];
      for (int i = 1; i < 16; i++)
        if (data[32*i +: 32] != value)
          fail($sformatf("port %0d data slot %0d is %08h, slot 0 is %08h", port, i, data[32*i +: 32], value));
      key = int'(warp) * 32 + lane;
      if (port_record[port] >= 0 && port_record[port] != key) begin
        fail($sformatf("port %0d write for warp %0d lane %0d inside the record of warp %0d lane %0d",
                       port, warp, lane, port_record[port] / 32, port_record[port] % 32));
        return;
      end
      if (!records.exists(key)) begin
        fail($sformatf("port %0d write reg %0d data %08h for warp %0d lane %0d, which has no record",
                       port, register_number, value, warp, lane));
        return;
      end
      item              = records[key];
      port_record[port] = key;
      if (!item.started) begin
        item.started = 1;
        issued_through(item.ray % SLICES, item.done_position);
      end
      field = 0;
      while (!item.remaining[field])
        field++;
      if (register_number != item.base_register + 8'(field) || value != item.value[field])
        fail($sformatf("ray %0d field %0d: reg %0d data %08h, expected reg %0d data %08h", item.ray, field,
                       register_number, value, item.base_register + 8'(field), item.value[field]));
      item.remaining[field] = 0;
      if (item.remaining == 0) begin
        records.delete(key);
        port_record[port]    = -1;
        top_active[item.ray] = 0;
        warp_count[item.warp]--;
        records_finished[item.ray % SLICES]++;
        touched_warps.push_back(item.warp);
        freed_rays.push_back(item.ray);
        records_seen++;
      end
    endfunction

    function void launch(int ray, int warp, int lane, logic [7:0] register_number, logic [3:0] fields, bit last);
      slot_state_t state;
      launch_event news;
      launch_hold  hold;

      news            = new();
      news.warp       = warp;
      news.edge_index = edge_index;
      news.accepted   = 0;
      news.last       = last;
      if (top_unconfirmed[ray])
        fail($sformatf("bench: launch of ray %0d before its zero-field record is known written", ray));
      if (top_active[ray]) begin
        count_event item;
        item = new(edge_index, edge_index + COUNT_SLACK, 0);
        refused.add(item);
      end else begin
        if (slot_busy(ray))
          fail($sformatf("bench: launch of ray %0d while words for it are queued", ray));
        top_active[ray]                 = 1;
        destination[ray].warp          = warp;
        destination[ray].lane          = lane;
        destination[ray].base_register = register_number;
        destination[ray].fields        = fields;
        news.accepted                  = 1;
        state        = idle_slot();
        state.active = 1;
        base_state[ray % SLICES][ray / SLICES]  = state;
        order_state[ray % SLICES][ray / SLICES] = state;
      end
      launch_news.push_back(news);

      // A launch can wait a cycle for a writer read of its bank, and one more behind the launch ahead.
      hold       = new();
      hold.taken = edge_index;
      hold.reach = edge_index + LAUNCH_REACH + (outstanding_records() > 0 ? LAUNCH_WAIT : 0);
      warp_holds[warp].push_back(hold);
    endfunction

    function void end_edge();
      int low_count;
      int high_count;

      // completions
      while (touched_warps.size() > 0)
        note_completion(touched_warps.pop_front(), edge_index);

      // lane ready for the next edge
      ready_must = 1;
      ready_may  = 1;
      for (int s = 0; s < SLICES; s++) begin
        low_count  = accepted[s] - high_before[s];
        high_count = accepted[s] - low_before[s];
        if (boxes[s].size() > 1 || low_count > FIFO_DEPTH - 4)
          ready_may = 0;
        if (boxes[s].size() > 1 || high_count > FIFO_DEPTH - 4)
          ready_must = 0;
      end
    endfunction

    // REGISTERS

    function bit known_address(logic [11:0] address);
      return address == ADDR_ID || address == ADDR_CTRL || address == ADDR_STATUS ||
             address == ADDR_REFUSED || (address >= ADDR_SLICE_ERR && address <= ADDR_SLICE_ERR + 12 && address[1:0] == 0);
    endfunction

    function void write_accept(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      ctrl_change change;
      write_pending = 1;
      write_address = address;
      write_data    = data;
      write_strobe  = strobe;
      write_first   = edge_index;
      if (address == ADDR_CTRL && strobe[0]) begin
        change       = new();
        change.first = edge_index;
        change.last  = OPEN_END;
        change.value = data[0];
        ctrl_history.push_back(change);
      end else if (strobe != 0) begin
        if (address == ADDR_REFUSED)
          refused.clear(edge_index, OPEN_END);
        for (int s = 0; s < SLICES; s++)
          if (address == ADDR_SLICE_ERR + 12'(4 * s)) begin
            inactive[s].clear(edge_index, OPEN_END);
            unknown[s].clear(edge_index, OPEN_END);
          end
      end
    endfunction

    function void write_response(logic [1:0] response);
      logic [1:0] expected;
      if (!write_pending) begin
        fail("write response with no write accepted");
        return;
      end
      write_pending = 0;
      expected = known_address(write_address) ? 2'b00 : 2'b10;
      if (response != expected)
        fail($sformatf("write to %03h: response %0d, expected %0d", write_address, response, expected));
      close_write(edge_index);
    endfunction

    // A write cut by a reset of the AXI domain has an effect window that is closed by force.
    function void close_write(int last);
      if (write_address == ADDR_CTRL && write_strobe[0] && ctrl_history.size() > 0)
        ctrl_history[ctrl_history.size() - 1].last = last;
      else if (write_strobe != 0) begin
        if (write_address == ADDR_REFUSED)
          refused.close_clear(last);
        for (int s = 0; s < SLICES; s++)
          if (write_address == ADDR_SLICE_ERR + 12'(4 * s)) begin
            inactive[s].close_clear(last);
            unknown[s].close_clear(last);
          end
      end
    endfunction

    function void abandon_write();
      if (write_pending) begin
        write_pending = 0;
        close_write(edge_index + 16);
      end
    endfunction

    function void check_read(logic [11:0] address, int first, logic [31:0] data, logic [1:0] response);
      int low;
      int high;
      int low_unknown;
      int high_unknown;
      bit can_zero;
      bit can_one;

      if (!known_address(address)) begin
        if (response != 2'b10 || data != 0)
          fail($sformatf("read of %03h: %08h response %0d, expected 0 and SLVERR", address, data, response));
        return;
      end
      if (response != 2'b00)
        fail($sformatf("read of %03h: response %0d", address, response));

      case (address)
        ADDR_ID: begin
          if (data != ID_VALUE)
            fail($sformatf("ID reads %08h", data));
        end
        ADDR_CTRL: begin
          prune_values(first, edge_index, can_zero, can_one);
          if (data[31:1] != 0 || (data[0] && !can_one) || (!data[0] && !can_zero))
            fail($sformatf("CTRL reads %08h", data));
        end
        ADDR_STATUS: begin
          if (data != status_value)
            fail($sformatf("STATUS reads %08h, expected %08h", data, status_value));
        end
        ADDR_REFUSED: begin
          refused.bounds(first, edge_index, low, high);
          if (data[31:16] != 0 || data[15:0] < low || data[15:0] > high)
            fail($sformatf("LAUNCH_REFUSED reads %08h, expected %0d to %0d", data, low, high));
        end
        default: begin
          int s;
          s = (address - ADDR_SLICE_ERR) / 4;
          inactive[s].bounds(first, edge_index, low, high);
          unknown[s].bounds(first, edge_index, low_unknown, high_unknown);
          if (data[15:0] < low || data[15:0] > high || data[31:16] < low_unknown || data[31:16] > high_unknown)
            fail($sformatf("SLICE_ERR%0d reads %08h, expected inactive %0d to %0d, unknown %0d to %0d",
                           s, data, low, high, low_unknown, high_unknown));
        end
      endcase
    endfunction

  endclass

endpackage
