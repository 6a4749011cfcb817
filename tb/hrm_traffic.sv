package hrm_traffic_pkg;

  import hrm_pkg::*;
  import hrm_model_pkg::*;

  localparam int SCRIPT_TRI  = 0;
  localparam int SCRIPT_BOX  = 1;
  localparam int SCRIPT_INST = 2;
  localparam int SCRIPT_DONE = 3;

  // xorshift64*, so that every simulator and every start gives the same stimulus
  class hrm_random;
    longint unsigned state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0)
        state = 64'h1234_5678_9ABC_DEF1;
      repeat (4)
        void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function logic [31:0] word();
      longint unsigned value;
      value = next();
      return value[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(word() % limit);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function logic [143:0] bits144();
      return 144'({word(), word(), word(), word(), word()});
    endfunction
  endclass

  typedef enum int {
    RAY_FREE,
    RAY_WAIT,
    RAY_LIVE,
    RAY_ENDED,
    RAY_DEAD
  } ray_phase_t;

  // Traversal unit and launcher: rays go free, wait, live, ended and free again.
  class hrm_traffic;

    hrm_random   random;
    hrm_model    model;

    // SETTINGS
    int          lane_percent;
    int          spread;               // 0 one word per slice, 1 any slice, 2 one slice per cycle
    int          same_ray_percent;
    int          box_percent;
    int          instance_percent;
    int          unknown_percent;
    int          dead_percent;
    int          script_min;
    int          script_max;
    int          pool_target;
    int          launch_percent;
    int          refuse_percent;
    int          late_percent;         // launches for a warp whose last launch is taken
    int          zero_field_percent;
    bit          all_fields;
    int          warp_min;
    int          warp_max;
    int          special_percent;
    int          tie_percent;
    bit          launches_on;
    bit          words_on;

    // RAYS
    ray_phase_t  phase       [RAYS];
    int          usable_edge [RAYS];
    int          inflight    [RAYS];
    int          script      [RAYS][$];
    int          live        [SLICES][$];
    int          free_rays   [SLICES][$];
    int          dead        [SLICES][$];
    int          waiting     [$];
    int          previous_ray;

    // WARPS
    int          warp_state  [WARPS];  // 0 free, 1 taking launches, 2 waiting for its report
    int          warp_lanes  [WARPS][$];
    int          lane_owner  [WARPS][32];  // ray whose record is still owed to the lane, or -1
    int          ray_warp    [RAYS];
    int          ray_lane    [RAYS];
    int          open_warp;
    int          free_warps  [$];

    // PORT DRIVES
    bit          lane_valid  [LANES];
    logic [143:0] lane_word  [LANES];
    int          lane_ray    [LANES];
    bit          launch_valid;
    int          launch_ray;
    int          launch_warp;
    int          launch_lane;
    logic [7:0]  launch_register;
    logic [3:0]  launch_fields;
    bit          launch_last;
    bit          launch_refusal;

    // TOTALS
    int          words_sent;
    int          launches_taken;

    function new(hrm_model model, int seed);
      this.model  = model;
      this.random = new(seed);
      lane_percent       = 100;
      spread             = 0;
      same_ray_percent   = 0;
      box_percent        = 50;
      instance_percent   = 6;
      unknown_percent    = 0;
      dead_percent       = 0;
      script_min         = 8;
      script_max         = 24;
      pool_target        = 12;
      launch_percent     = 100;
      refuse_percent     = 0;
      late_percent       = 0;
      zero_field_percent = 0;
      all_fields         = 1;
      warp_min           = 32;
      warp_max           = 32;
      special_percent    = 0;
      tie_percent        = 10;
      launches_on        = 1;
      words_on           = 1;
      words_sent         = 0;
      launches_taken     = 0;
      previous_ray       = -1;
      foreach (phase[r])
        phase[r] = RAY_FREE;
      foreach (lane_owner[w, l])
        lane_owner[w][l] = -1;
      restart();
    endfunction

    function void restart();
      for (int s = 0; s < SLICES; s++) begin
        live[s].delete();
        free_rays[s].delete();
      end
      waiting.delete();
      for (int r = 0; r < RAYS; r++) begin
        script[r].delete();
        inflight[r]    = 0;
        usable_edge[r] = 0;
        if (phase[r] != RAY_DEAD) begin
          phase[r] = RAY_FREE;
          free_rays[r % SLICES].push_back(r);
        end
      end
      free_warps.delete();
      for (int w = 0; w < WARPS; w++) begin
        warp_state[w] = 0;
        warp_lanes[w].delete();
        free_warps.push_back(w);
        for (int l = 0; l < 32; l++)
          lane_owner[w][l] = -1;
      end
      open_warp    = -1;
      launch_valid = 0;
      foreach (lane_valid[l])
        lane_valid[l] = 0;
    endfunction

    function void reserve_dead(int per_slice);
      int index;
      int ray;
      for (int s = 0; s < SLICES; s++) begin
        repeat (per_slice) begin
          index = random.below(free_rays[s].size());
          ray   = free_rays[s][index];
          free_rays[s].delete(index);
          phase[ray] = RAY_DEAD;
          dead[s].push_back(ray);
        end
      end
    endfunction

    // DISTANCES

    function logic [31:0] random_float(int low_exponent, int high_exponent);
      logic [7:0]  exponent;
      logic [31:0] fraction;
      exponent = 8'(low_exponent + random.below(high_exponent - low_exponent + 1));
      fraction = random.word();
      return {1'b0, exponent, fraction[22:0]};
    endfunction

    function logic [31:0] special_distance();
      logic [31:0] table_values [14];
      table_values = '{32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h807F_FFFF, 32'h7F80_0000,
                       32'hFF80_0000, 32'h7FC0_0000, 32'hFFC0_0000, 32'h7F80_0001, 32'hFFFF_FFFF,
                       32'h7F7F_FFFF, 32'hBF80_0000, 32'h3F80_0000, 32'h0080_0000};
      return table_values[random.below(14)];
    endfunction

    function logic [31:0] special_bary();
      logic [31:0] table_values [24];
      table_values = '{32'h3F80_1000, 32'h3F80_3000, 32'h3F80_1001, 32'h477F_F000, 32'h477F_EFFF,
                       32'h4780_0000, 32'h3380_0000, 32'h3300_0000, 32'h3300_0001, 32'h33C0_0000,
                       32'h3880_0000, 32'h387F_F000, 32'h0000_0001, 32'h8000_0001, 32'h7FC0_0000,
                       32'hFFC0_0000, 32'h7F80_0001, 32'hC780_0000, 32'h8000_0000, 32'h7F80_0000,
                       32'hFF80_0000, 32'h3800_0000, 32'h337F_FFFF, 32'hB3C0_0000};
      return table_values[random.below(24)];
    endfunction

    function logic [31:0] hit_distance(int ray);
      slot_state_t state;
      state = model.order_state[ray % SLICES][ray / SLICES];
      if (random.percent(special_percent))
        return special_distance();
      if (state.hit && random.percent(tie_percent))
        return state.closest;
      return random_float(124, 133);
    endfunction

    function logic [31:0] box_distance(int ray);
      slot_state_t state;
      state = model.order_state[ray % SLICES][ray / SLICES];
      if (random.percent(special_percent))
        return special_distance();
      if (state.hit) begin
        case (random.below(4))
          0:       return state.closest;
          1:       return state.closest + 32'(1 + random.below(4));
          2:       return state.closest - 32'(random.below(2));
          default: ;
        endcase
      end
      return random_float(124, 133);
    endfunction

    function logic [31:0] bary_value();
      if (random.percent(special_percent))
        return special_bary();
      return random_float(112, 126);
    endfunction

    function logic [143:0] make_word(int kind, int ray);
      logic [143:0] word;
      word = random.bits144();
      word[TYPE_LSB +: 3]    = 3'(kind);
      word[RAY_LSB +: RAY_W] = RAY_W'(ray);
      if (kind == MSG_TRI) begin
        word[DIST_LSB +: 32]                = hit_distance(ray);
        word[BODY_LSB + BARY_U_LSB +: 32]   = bary_value();
        word[BODY_LSB + BARY_V_LSB +: 32]   = bary_value();
      end else if (kind == MSG_BOX) begin
        word[DIST_LSB +: 32] = box_distance(ray);
      end
      return word;
    endfunction

    // LAUNCHES

    function void make_script(int ray);
      int length;
      int draw;
      script[ray].delete();
      length = script_min + random.below(script_max - script_min + 1);
      for (int i = 0; i < length - 1; i++) begin
        draw = random.below(100);
        if (draw < box_percent)
          script[ray].push_back(SCRIPT_BOX);
        else if (draw < box_percent + instance_percent)
          script[ray].push_back(SCRIPT_INST);
        else
          script[ray].push_back(SCRIPT_TRI);
      end
      script[ray].push_back(SCRIPT_DONE);
    endfunction

    function int pool_size(int slice);
      int count;
      count = live[slice].size();
      foreach (waiting[i])
        if (waiting[i] % SLICES == slice)
          count++;
      return count;
    endfunction

    function bit open_new_warp();
      int index;
      int size;
      int lanes [$];
      int pick;
      if (free_warps.size() == 0)
        return 0;
      index = random.below(free_warps.size());
      open_warp = free_warps[index];
      free_warps.delete(index);
      size = warp_min + random.below(warp_max - warp_min + 1);
      for (int l = 0; l < 32; l++)
        if (lane_owner[open_warp][l] < 0)
          lanes.push_back(l);
      if (lanes.size() == 0) begin
        free_warps.push_back(open_warp);
        open_warp = -1;
        return 0;
      end
      if (size > lanes.size())
        size = lanes.size();
      warp_lanes[open_warp].delete();
      repeat (size) begin
        pick = random.below(lanes.size());
        warp_lanes[open_warp].push_back(lanes[pick]);
        lanes.delete(pick);
      end
      warp_state[open_warp] = 1;
      return 1;
    endfunction

    function void choose_fields();
      if (all_fields)
        launch_fields = 4'hF;
      else if (random.percent(zero_field_percent))
        launch_fields = 4'h0;
      else
        launch_fields = 4'(1 + random.below(15));
    endfunction

    // A launch for a warp that waits for its report: a refused last launch, or a ray that the
    // report must wait for unless the launch is taken at or after the report.
    function bit plan_late_launch();
      int warps [$];
      int near  [$];
      int rays  [$];
      int lanes [$];
      int slice;
      int warp;

      // mostly warps that have completed or wait for one record, so launches meet the report
      for (int w = 0; w < WARPS; w++) begin
        if (warp_state[w] != 2)
          continue;
        warps.push_back(w);
        if (model.completion_of(w) >= 0 || model.warp_count[w] - model.warp_unconfirmed[w] <= 1)
          near.push_back(w);
      end
      if (warps.size() == 0)
        return 0;
      if (near.size() > 0 && random.percent(80))
        warp = near[random.below(near.size())];
      else
        warp = warps[random.below(warps.size())];

      if (random.percent(50)) begin
        for (int s = 0; s < SLICES; s++)
          foreach (live[s][i])
            rays.push_back(live[s][i]);
        if (rays.size() == 0)
          return 0;
        launch_ray      = rays[random.below(rays.size())];
        launch_warp     = warp;
        launch_lane     = random.below(32);
        launch_register = 8'(random.below(256));
        launch_fields   = 4'(random.below(16));
        launch_last     = 1;
        launch_refusal  = 1;
        launch_valid    = 1;
        return 1;
      end

      slice = random.below(SLICES);
      for (int l = 0; l < 32; l++)
        if (lane_owner[warp][l] < 0)
          lanes.push_back(l);
      if (lanes.size() == 0 || free_rays[slice].size() == 0 || pool_size(slice) >= pool_target + 2)
        return 0;
      launch_warp = warp;
      launch_lane = lanes[random.below(lanes.size())];
      launch_last = random.percent(25);
      start_ray(slice);
      return 1;
    endfunction

    function void start_ray(int slice);
      int index;
      index           = random.below(free_rays[slice].size());
      launch_ray      = free_rays[slice][index];
      free_rays[slice].delete(index);
      launch_register = 8'(random.below(256));
      launch_refusal  = 0;
      launch_valid    = 1;
      choose_fields();
      phase[launch_ray]       = RAY_WAIT;
      usable_edge[launch_ray] = OPEN_END;
      make_script(launch_ray);
    endfunction

    function void plan_launch();
      int best;
      int best_size;
      int size;
      int slice;
      int candidates [$];

      if (late_percent > 0 && random.percent(late_percent) && plan_late_launch())
        return;

      // refused launch to a ray that is in use
      if (refuse_percent > 0 && random.percent(refuse_percent)) begin
        for (int s = 0; s < SLICES; s++)
          foreach (live[s][i])
            candidates.push_back(live[s][i]);
        if (candidates.size() > 0) begin
          launch_ray      = candidates[random.below(candidates.size())];
          launch_warp     = random.below(WARPS);
          launch_lane     = random.below(32);
          launch_register = 8'(random.below(256));
          launch_fields   = 4'(random.below(16));
          launch_last     = 0;
          launch_refusal  = 1;
          launch_valid    = 1;
          return;
        end
      end

      // slice with the smallest pool below target
      best      = -1;
      best_size = pool_target;
      for (int s = 0; s < SLICES; s++) begin
        slice = (s + random.below(SLICES)) % SLICES;
        size  = pool_size(slice);
        if (size < best_size && free_rays[slice].size() > 0) begin
          best      = slice;
          best_size = size;
        end
      end
      if (best < 0)
        return;
      if (open_warp < 0 && !open_new_warp())
        return;

      launch_warp = open_warp;
      launch_lane = warp_lanes[open_warp].pop_front();
      launch_last = warp_lanes[open_warp].size() == 0;
      start_ray(best);
      if (launch_last) begin
        warp_state[open_warp] = 2;
        open_warp = -1;
      end
    endfunction

    // WORDS

    function void drop_live(int ray);
      int slice;
      slice = ray % SLICES;
      foreach (live[slice][i]) begin
        if (live[slice][i] == ray) begin
          live[slice].delete(i);
          return;
        end
      end
    endfunction

    function void plan_lane(int lane, int slice);
      int ray;
      int kind;

      if (unknown_percent > 0 && random.percent(unknown_percent)) begin
        ray = slice + SLICES * random.below(SLOTS);
        lane_word[lane]  = make_word(4 + random.below(4), ray);
        lane_ray[lane]   = -1;
        lane_valid[lane] = 1;
        words_sent++;
        return;
      end
      if (dead_percent > 0 && dead[slice].size() > 0 && random.percent(dead_percent)) begin
        ray = dead[slice][random.below(dead[slice].size())];
        lane_word[lane]  = make_word(random.below(4), ray);
        lane_ray[lane]   = -1;
        lane_valid[lane] = 1;
        words_sent++;
        return;
      end

      ray = -1;
      if (previous_ray >= 0 && phase[previous_ray] == RAY_LIVE && random.percent(same_ray_percent))
        ray = previous_ray;
      else if (live[slice].size() > 0)
        ray = live[slice][random.below(live[slice].size())];
      if (ray < 0)
        return;

      // a done must be the last word of its ray, so it waits for words still on the lanes
      kind = script[ray][0];
      if (kind == SCRIPT_DONE && inflight[ray] > 0)
        kind = SCRIPT_TRI;
      else
        void'(script[ray].pop_front());
      if (kind == SCRIPT_DONE) begin
        phase[ray] = RAY_ENDED;
        drop_live(ray);
      end

      case (kind)
        SCRIPT_BOX:  lane_word[lane] = make_word(MSG_BOX, ray);
        SCRIPT_INST: lane_word[lane] = make_word(MSG_INST, ray);
        SCRIPT_DONE: lane_word[lane] = make_word(MSG_DONE, ray);
        default:     lane_word[lane] = make_word(MSG_TRI, ray);
      endcase
      lane_ray[lane]   = ray;
      lane_valid[lane] = 1;
      inflight[ray]++;
      words_sent++;
      previous_ray = ray;
    endfunction

    // STEP AFTER AN EDGE

    function void after_edge(int edge_index, logic [3:0] lanes_taken, bit launch_taken);
      int ray;
      int warp;
      int base;
      int slice_all;

      for (int l = 0; l < LANES; l++) begin
        if (lanes_taken[l]) begin
          if (lane_ray[l] >= 0)
            inflight[lane_ray[l]]--;
          lane_valid[l] = 0;
        end
      end

      if (launch_taken) begin
        launch_valid = 0;
        if (!launch_refusal) begin
          usable_edge[launch_ray] = edge_index + 7;
          waiting.push_back(launch_ray);
          launches_taken++;
          lane_owner[launch_warp][launch_lane] = launch_ray;
          ray_warp[launch_ray] = launch_warp;
          ray_lane[launch_ray] = launch_lane;
        end
      end

      while (model.freed_rays.size() > 0) begin
        ray = model.freed_rays.pop_front();
        if (phase[ray] == RAY_ENDED) begin
          phase[ray] = RAY_FREE;
          free_rays[ray % SLICES].push_back(ray);
          lane_owner[ray_warp[ray]][ray_lane[ray]] = -1;
        end
      end
      while (model.reported_warps.size() > 0) begin
        warp = model.reported_warps.pop_front();
        if (warp_state[warp] == 2) begin
          warp_state[warp] = 0;
          free_warps.push_back(warp);
        end
      end
      while (waiting.size() > 0 && usable_edge[waiting[0]] <= edge_index) begin
        ray = waiting.pop_front();
        phase[ray] = RAY_LIVE;
        live[ray % SLICES].push_back(ray);
      end

      if (launches_on && !launch_valid && random.percent(launch_percent))
        plan_launch();

      if (words_on) begin
        base      = random.below(SLICES);
        slice_all = random.below(SLICES);
        previous_ray = -1;
        for (int l = 0; l < LANES; l++) begin
          if (lane_valid[l] || !random.percent(lane_percent))
            continue;
          case (spread)
            0:       plan_lane(l, (base + l) % SLICES);
            1:       plan_lane(l, random.below(SLICES));
            default: plan_lane(l, slice_all);
          endcase
        end
      end
    endfunction

    function bit quiet();
      foreach (lane_valid[l])
        if (lane_valid[l])
          return 0;
      return !launch_valid;
    endfunction

  endclass

endpackage
