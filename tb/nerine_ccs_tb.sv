`timescale 1ns/1ps

module nerine_ccs_tb;
  import nerine_ccs_tb_pkg::*;

  localparam int LANES = 4;
  localparam int DEPTH = 4096;
  localparam real FABRIC_PERIOD = 25.0;

  // AHB offsets
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] WEIGHT0 = 12'h040;

  localparam logic [2:0] BYTE = 3'd0;
  localparam logic [2:0] HALFWORD = 3'd1;
  localparam logic [2:0] WORD = 3'd2;

  localparam logic [1:0] STOPPED = 2'b00;
  localparam logic [1:0] LOAD = 2'b01;
  localparam logic [1:0] RUN = 2'b11;
  localparam logic [1:0] DRAIN = 2'b10;

  // PORTS
  logic                  clk_sample = 1'b0;
  logic                  clk_fabric = 1'b0;
  logic                  rst_sample_n = 1'b0;
  logic                  rst_fabric_n = 1'b0;
  logic                  test_mode = 1'b0;
  logic                  scan_en = 1'b0;
  logic [7:0]            scan_in = '0;
  wire  [7:0]            scan_out;
  logic                  cap_valid = 1'b0;
  wire                   cap_ready;
  logic [191:0]          cap_data = '0;
  logic [LANES-1:0]      req_valid = '0;
  wire                   req_ready;
  logic [16*LANES-1:0]   req_data = '0;
  wire  [LANES-1:0]      rec_valid;
  wire  [14*LANES-1:0]   rec_data;
  logic                  ahb_hsel = 1'b0;
  logic [11:0]           ahb_haddr = '0;
  logic [1:0]            ahb_htrans = '0;
  logic                  ahb_hwrite = 1'b0;
  logic [2:0]            ahb_hsize = '0;
  logic [31:0]           ahb_hwdata = '0;
  logic                  ahb_hready = 1'b1;
  wire                   ahb_hreadyout;
  wire                   ahb_hresp;
  wire  [31:0]           ahb_hrdata;

  nerine_ccs dut (.*);

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real sample_period = 12.5;
  real fabric_phase = 3.1;
  bit reset_early = 1'b0;  // each reset pulse one cycle short, power_on aside

  function automatic int wrap_index(int value);
    return ((value % DEPTH) + DEPTH) % DEPTH;
  endfunction

  function automatic logic [15:0] request_word(int index, int channel);
    return {4'(channel), 12'(wrap_index(index))};
  endfunction

  // FABRIC-SIDE REGISTER MIRROR
  // Times are those of the clk_fabric edge at which a write takes effect.
  bit          enable_reg = 1'b0;
  bit          enable_known = 1'b1;
  realtime     enable_known_at = 0.0;
  realtime     enable_fall_time = -1.0e9;
  logic [4:0]  rshift_reg = '0;
  weight_set_t staging_reg = '0;
  bit          seen_value = 1'b0;
  bit          seen_known = 1'b0;
  realtime     seen_set_at = -1.0;
  realtime     srst_fall_time = 0.0;
  realtime     srst_rise_time = 1.0e12;
  realtime     fabric_release_time = 1.0e12;
  realtime     load_event_time = 0.0;
  bit          fabric_armed = 1'b0;
  bit          sample_armed = 1'b0;
  int          srst_low_edges = 0;

  function automatic bit enable_effective();
    return enable_reg && enable_known;
  endfunction

  function automatic realtime enable_last_high();
    return enable_effective() ? $realtime : enable_fall_time;
  endfunction

  // SAMPLE-SIDE MODEL
  int          edge_num = 0;
  bit          en_hist [16];
  bit          model_run = 1'b0;
  int          entry_edge = 0;
  realtime     entry_time = -1.0e9;
  realtime     exit_time = -1.0e9;
  int          run_entries = 0;
  int          run_exits = 0;
  int          epoch = 0;
  int          frames_since_entry = 0;
  int          cap_busy_until = 0;
  int          last_latch_edge = 0;
  realtime     last_latch_time = -1.0e9;
  int          req_blocked_until = 0;
  bit          en_low_in_run = 1'b0;
  bit          load_armed = 1'b0;
  int          load_armed_edge = 0;
  weight_set_t active_weights = '0;
  int          active_rshift = 0;

  // store: current and previous word of each time index, tagged with the RUN epoch
  logic [31:0] store_word [DEPTH];
  int          store_latch [DEPTH];
  int          store_epoch [DEPTH];
  logic [31:0] store_old_word [DEPTH];
  int          store_old_epoch [DEPTH];

  typedef struct {
    int          due_edge;
    logic [13:0] value;
    int          accept_edge;
    bit          clean;
    bit          has_file;
    logic [13:0] file_value;
    int          index;
    int          channel;
  } expect_t;
  expect_t expected [LANES][$];

  // TRAFFIC
  typedef enum int {CAP_OFF, CAP_EVERY, CAP_SOMETIMES, CAP_SCRIPT} cap_mode_t;
  typedef enum int {REQ_OFF, REQ_DISTINCT, REQ_COLLIDE, REQ_SCRIPT, REQ_RMW} req_mode_t;

  typedef struct packed {
    logic [LANES-1:0]        valid;
    logic [16*LANES-1:0]     data;
    logic [LANES-1:0]        has_file;
    logic [LANES-1:0][13:0]  file_value;
  } bundle_t;

  cap_mode_t    cap_mode = CAP_OFF;
  req_mode_t    req_mode = REQ_OFF;
  logic [191:0] cap_script [$];
  bundle_t      req_script [$];
  bundle_t      rmw_plan [int];
  bundle_t      offered = '0;
  bit           offered_planned = 1'b0;
  logic [LANES-1:0] req_lanes = '1;  // lanes that distinct bundles ask on
  bit           offered_taken = 1'b1;
  int           rmw_pattern = 0;

  // STATISTICS
  int frames_total = 0;
  int bundles_total = 0;
  int samples_total = 0;
  int max_clean_latency = 0;
  int bundles_by_cycles [LANES+1];
  int merged_lanes = 0;
  int example_bundles = 0;
  int forwarded_first_fill = 0;
  int forwarded_wrapped = 0;
  int before_write_empty = 0;
  int before_write_old = 0;
  int file_samples_checked = 0;
  int holds_seen = 0;
  realtime last_return_time = -1.0e9;

  int measure_start = -1;
  int measure_length = 0;
  int measure_frames = 0;
  int measure_samples [LANES];

  // ARITHMETIC VECTORS
  localparam int VECTOR_MATRICES = 4;
  localparam int VECTOR_FRAMES = 64;
  logic [35:0]  vector_weights [VECTOR_MATRICES*16];
  logic [7:0]   vector_rshift [VECTOR_MATRICES];
  logic [195:0] vector_frames [VECTOR_FRAMES];
  logic [35:0]  vector_words [VECTOR_MATRICES*VECTOR_FRAMES];
  logic [15:0]  vector_samples [VECTOR_MATRICES*VECTOR_FRAMES*16];

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      store_word[i] = '0;
      store_latch[i] = 0;
      store_epoch[i] = -1;
      store_old_word[i] = '0;
      store_old_epoch[i] = -1;
    end
    for (int i = 0; i < 16; i++) en_hist[i] = 1'b0;
    for (int i = 0; i <= LANES; i++) bundles_by_cycles[i] = 0;
    for (int i = 0; i < LANES; i++) measure_samples[i] = 0;
  end

  // STORE MODEL
  function automatic void store_write(int index, logic [31:0] word, int latch_edge);
    if (store_epoch[index] == epoch) begin
      store_old_word[index] = store_word[index];
      store_old_epoch[index] = epoch;
    end else begin
      store_old_epoch[index] = -1;
    end
    store_word[index] = word;
    store_latch[index] = latch_edge;
    store_epoch[index] = epoch;
  endfunction

  // A read latched at read_edge sees every write latched at that edge or earlier.
  function automatic logic [31:0] store_read(int index, int read_edge);
    if (store_epoch[index] != epoch) return '0;
    if (store_latch[index] <= read_edge) begin
      if (store_latch[index] == read_edge) begin
        if (store_old_epoch[index] == epoch) forwarded_wrapped++;
        else forwarded_first_fill++;
      end
      return store_word[index];
    end
    if (store_latch[index] == read_edge + 1) begin
      if (store_old_epoch[index] == epoch) before_write_old++;
      else before_write_empty++;
    end
    if (store_old_epoch[index] == epoch) return store_old_word[index];
    return '0;
  endfunction

  // FRAME AND REQUEST GENERATION
  // an index that is usually written already, sometimes in flight or never written
  function automatic int recent_index();
    int written;
    int choice;
    written = frames_since_entry;
    if (written == 0) return $urandom_range(0, DEPTH - 1);
    choice = $urandom_range(0, 99);
    if (choice < 80) return wrap_index(written - 1 - $urandom_range(0, (written < 900 ? written : 900) - 1));
    if (choice < 90) return $urandom_range(0, DEPTH - 1);
    return wrap_index(written - 1 + $urandom_range(0, 4) - 2);
  endfunction

  function automatic void shuffle_banks(ref int banks [8]);
    int pick;
    int swap;
    for (int i = 0; i < 8; i++) banks[i] = i;
    for (int i = 7; i > 0; i--) begin
      pick = $urandom_range(0, i);
      swap = banks[i];
      banks[i] = banks[pick];
      banks[pick] = swap;
    end
  endfunction

  function automatic bundle_t distinct_bundle();
    bundle_t bundle;
    int banks [8];
    int index;
    bundle = '0;
    shuffle_banks(banks);
    for (int i = 0; i < LANES; i++) begin
      index = (recent_index() & ~7) | banks[i];
      bundle.valid[i] = req_lanes[i];
      bundle.data[16*i +: 16] = request_word(index, $urandom_range(0, 15));
    end
    return bundle;
  endfunction

  function automatic bundle_t collide_bundle();
    bundle_t bundle;
    int base;
    int bank;
    int word;
    int scenario;
    int order [8];
    bundle = '0;
    base = recent_index();
    bank = base & 7;
    word = base >> 3;
    scenario = $urandom_range(0, 11);
    shuffle_banks(order);
    for (int i = 0; i < LANES; i++) begin
      bundle.valid[i] = 1'b1;
      case (scenario)
        0, 1: bundle.data[16*i +: 16] = request_word(8*((word - order[i]) & 511) + bank, $urandom_range(0, 15));
        2:    bundle.data[16*i +: 16] = request_word(base, $urandom_range(0, 15));
        3: begin
          // lanes 0 and 2 share bank 0 word 5, lane 1 asks bank 0 word 9, lane 3 bank 3 word 9
          case (i)
            0, 2: bundle.data[16*i +: 16] = request_word(8*word + bank, $urandom_range(0, 15));
            1:    bundle.data[16*i +: 16] = request_word(8*((word - 4) & 511) + bank, $urandom_range(0, 15));
            default: bundle.data[16*i +: 16] = request_word(8*((word - 4) & 511) + ((bank + 3) & 7),
                                                            $urandom_range(0, 15));
          endcase
        end
        4: begin
          case (i)
            0: bundle.data[16*i +: 16] = request_word(base, $urandom_range(0, 15));
            1, 2: bundle.data[16*i +: 16] = request_word(8*((word - 1) & 511) + bank, $urandom_range(0, 15));
            default: bundle.data[16*i +: 16] = request_word(8*((word - 2) & 511) + bank, $urandom_range(0, 15));
          endcase
        end
        5, 6, 7: bundle.data[16*i +: 16] = request_word(8*((word - $urandom_range(0, 2)) & 511) +
                                                        ((bank + $urandom_range(0, 1)) & 7), $urandom_range(0, 15));
        8: bundle.data[16*i +: 16] = request_word((recent_index() & ~7) | order[i], $urandom_range(0, 15));
        default: begin
          // sparse lanes; idle lanes carry colliding junk that must not count
          bundle.valid[i] = ($urandom_range(0, 2) == 0);
          bundle.data[16*i +: 16] = request_word(8*((word - i) & 511) + bank, $urandom_range(0, 15));
        end
      endcase
    end
    if (bundle.valid == '0) bundle.valid[$urandom_range(0, LANES - 1)] = 1'b1;
    if (scenario == 3) example_bundles++;
    return bundle;
  endfunction

  function automatic int other_word(int word, int distance);
    return (word - distance) & 511;
  endfunction

  // Requests planned around the write of the frame accepted at edge F (index T): a group-g request
  // accepted at R reads at R+2+g, and the write is latched at F+10.
  function automatic void plan_rmw(int frame_edge, int index);
    bundle_t bundle;
    int bank;
    int word;
    int spread;
    int others [8];
    int other_count;
    int order [8];
    bank = index & 7;
    word = index >> 3;
    spread = $urandom_range(1, 40);
    shuffle_banks(order);
    other_count = 0;
    for (int i = 0; i < 8; i++)
      if (order[i] != bank) begin
        others[other_count] = 8*other_word(word, $urandom_range(0, 60)) + order[i];
        other_count++;
      end

    bundle = '0;
    case (rmw_pattern)
      0: begin
        bundle.valid = 4'b1111;
        bundle.data[15:0] = request_word(index, $urandom_range(0, 15));
        for (int i = 1; i < LANES; i++) bundle.data[16*i +: 16] = request_word(others[i], $urandom_range(0, 15));
        rmw_plan[frame_edge + 7] = bundle;
        bundle.data[15:0] = request_word(index, $urandom_range(0, 15));
        bundle.data[47:32] = request_word(index, $urandom_range(0, 15));
        rmw_plan[frame_edge + 8] = bundle;
      end
      1: begin
        bundle.valid = 4'b1111;
        bundle.data[15:0] = request_word(8*other_word(word, spread) + bank, $urandom_range(0, 15));
        bundle.data[31:16] = request_word(index, $urandom_range(0, 15));
        bundle.data[47:32] = request_word(others[0], $urandom_range(0, 15));
        bundle.data[63:48] = request_word(8*other_word(word, spread) + bank, $urandom_range(0, 15));
        rmw_plan[frame_edge + 7] = bundle;
      end
      2: begin
        bundle.valid = 4'b1111;
        bundle.data[15:0] = request_word(8*other_word(word, spread) + bank, $urandom_range(0, 15));
        bundle.data[31:16] = request_word(8*other_word(word, spread + 1) + bank, $urandom_range(0, 15));
        bundle.data[47:32] = request_word(index, $urandom_range(0, 15));
        bundle.data[63:48] = request_word(others[1], $urandom_range(0, 15));
        rmw_plan[frame_edge + 6] = bundle;
      end
      3: begin
        bundle.valid = 4'b1111;
        for (int i = 0; i < 3; i++)
          bundle.data[16*i +: 16] = request_word(8*other_word(word, spread + i) + bank, $urandom_range(0, 15));
        bundle.data[63:48] = request_word(index, $urandom_range(0, 15));
        rmw_plan[frame_edge + 5] = bundle;
      end
      default: begin
        bundle.valid = 4'b1111;
        bundle.data[15:0] = request_word(8*other_word(word, spread) + bank, $urandom_range(0, 15));
        bundle.data[31:16] = request_word(index, $urandom_range(0, 15));
        bundle.data[47:32] = request_word(index, $urandom_range(0, 15));
        bundle.data[63:48] = request_word(others[2], $urandom_range(0, 15));
        rmw_plan[frame_edge + 6] = bundle;
        bundle.valid = 4'b1000;
        bundle.data[63:48] = request_word(index, $urandom_range(0, 15));
        rmw_plan[frame_edge + 8] = bundle;
      end
    endcase
    rmw_pattern = (rmw_pattern + 1) % 5;
  endfunction

  function automatic bundle_t junk_bundle();
    bundle_t bundle;
    bundle = '0;
    bundle.data = {$urandom, $urandom};
    return bundle;
  endfunction

  // Inputs for the coming edge, driven at the falling edge before it.
  function automatic void drive_sample_inputs(int edge_next);
    case (cap_mode)
      CAP_EVERY: begin
        cap_valid = 1'b1;
        cap_data = stimulus::random_frame();
      end
      CAP_SOMETIMES: begin
        cap_valid = ($urandom_range(0, 99) < 45);
        cap_data = stimulus::random_frame();
      end
      CAP_SCRIPT: begin
        cap_valid = (cap_script.size() > 0);
        cap_data = (cap_script.size() > 0) ? cap_script[0] : stimulus::random_frame();
      end
      default: begin
        cap_valid = 1'b0;
        cap_data = {6{$urandom}};
      end
    endcase

    offered_planned = 1'b0;
    case (req_mode)
      REQ_DISTINCT: offered = distinct_bundle();
      REQ_COLLIDE: if (offered_taken || $urandom_range(0, 1) == 0) offered = collide_bundle();
      REQ_SCRIPT: offered = (req_script.size() > 0) ? req_script[0] : junk_bundle();
      REQ_RMW: begin
        if (rmw_plan.exists(edge_next)) begin
          offered = rmw_plan[edge_next];
          rmw_plan.delete(edge_next);
          offered_planned = 1'b1;
        end else begin
          offered = junk_bundle();
        end
      end
      default: offered = junk_bundle();
    endcase
    req_valid = offered.valid;
    req_data = offered.data;
  endfunction

  // SAMPLE-SIDE CHECKS
  function automatic void check_lane_outputs(int edge_now, logic [LANES-1:0] valid_seen,
                                             logic [14*LANES-1:0] data_seen);
    expect_t head;
    logic [13:0] value;
    for (int i = 0; i < LANES; i++) begin
      value = data_seen[14*i +: 14];
      while (expected[i].size() > 0 && expected[i][0].due_edge < edge_now) begin
        head = expected[i].pop_front();
        report::fail($sformatf("lane %0d: sample due at edge %0d (index %0d, channel %0d, accepted at edge %0d) was never presented",
                       i, head.due_edge, head.index, head.channel, head.accept_edge));
      end
      if (expected[i].size() > 0 && expected[i][0].due_edge == edge_now) begin
        head = expected[i].pop_front();
        if (valid_seen[i] !== 1'b1) begin
          report::fail($sformatf("lane %0d: rec_valid low at edge %0d, expected the sample of index %0d channel %0d accepted at edge %0d (latency %0d)",
                         i, edge_now, head.index, head.channel, head.accept_edge, edge_now - head.accept_edge));
        end else begin
          samples_total++;
          last_return_time = $realtime + sample_period / 2.0;
          if (head.clean && edge_now - head.accept_edge > max_clean_latency)
            max_clean_latency = edge_now - head.accept_edge;
          if (value !== head.value)
            report::fail($sformatf("lane %0d edge %0d: rec_data %0d, expected %0d (index %0d, channel %0d, accepted at edge %0d)",
                           i, edge_now, $signed(value), $signed(head.value), head.index, head.channel, head.accept_edge));
          if (head.has_file) begin
            file_samples_checked++;
            if (value !== head.file_value)
              report::fail($sformatf("lane %0d edge %0d: rec_data %0d differs from the vector file value %0d (index %0d, channel %0d)",
                             i, edge_now, $signed(value), $signed(head.file_value), head.index, head.channel));
          end
        end
      end else begin
        if (valid_seen[i] !== 1'b0)
          report::fail($sformatf("lane %0d: rec_valid high at edge %0d with no sample due", i, edge_now));
        if (value !== '0)
          report::fail($sformatf("lane %0d: rec_data is %0h at edge %0d while rec_valid is low", i, value, edge_now));
      end
      if (measure_start >= 0 && valid_seen[i] === 1'b1 && edge_now >= measure_start + 8 &&
          edge_now < measure_start + 8 + measure_length)
        measure_samples[i]++;
    end
  endfunction

  function automatic void enter_run(int edge_now);
    model_run = 1'b1;
    entry_edge = edge_now;
    entry_time = $realtime + sample_period / 2.0;
    run_entries++;
    epoch++;
    frames_since_entry = 0;
    cap_busy_until = edge_now - 1;
    req_blocked_until = edge_now - 1;
    active_weights = staging_reg;
    active_rshift = int'(rshift_reg);
    en_low_in_run = !en_hist[(edge_now - 2) & 15] || !en_hist[(edge_now - 1) & 15];
  endfunction

  function automatic void leave_run();
    model_run = 1'b0;
    exit_time = $realtime + sample_period / 2.0;
    run_exits++;
    load_armed = 1'b0;
  endfunction

  function automatic void update_run_state(int edge_now, logic cap_seen, logic req_seen);
    bit cap_due;
    bit req_due;
    if (model_run) begin
      cap_due = edge_now > cap_busy_until;
      req_due = edge_now > req_blocked_until;
      if (cap_seen === 1'b1 && !cap_due)
        report::fail($sformatf("cap_ready high at edge %0d, a frame was accepted at edge %0d", edge_now, cap_busy_until - 3));
      if (req_seen === 1'b1 && !req_due)
        report::fail($sformatf("req_ready high at edge %0d, the bundle accepted before blocks it through edge %0d",
                       edge_now, req_blocked_until));
      if ((cap_due && cap_seen !== 1'b1) || (req_due && req_seen !== 1'b1)) begin
        if (cap_seen === 1'b1 || req_seen === 1'b1)
          report::fail($sformatf("cap_ready %b and req_ready %b at edge %0d: only one port left RUN", cap_seen, req_seen, edge_now));
        if (!en_low_in_run)
          report::fail($sformatf("ready outputs fell at edge %0d although ENABLE has stayed 1", edge_now));
        leave_run();
      end else if ((cap_seen === 1'b1 || req_seen === 1'b1) && !en_hist[(edge_now - 3) & 15]) begin
        report::fail($sformatf("ready high at edge %0d although ENABLE was 0 at edge %0d", edge_now, edge_now - 3));
      end
    end else if (cap_seen !== 1'b0 || req_seen !== 1'b0) begin
      if (cap_seen !== 1'b1 || req_seen !== 1'b1)
        report::fail($sformatf("cap_ready %b and req_ready %b at edge %0d: entry into RUN must raise both", cap_seen, req_seen, edge_now));
      if (!en_hist[(edge_now - 3) & 15])
        report::fail($sformatf("ready high at edge %0d outside RUN, ENABLE was 0 at edge %0d", edge_now, edge_now - 3));
      else if (!load_armed || edge_now - load_armed_edge < 6)
        report::fail($sformatf("ready high at edge %0d with no weight load since ENABLE was set", edge_now));
      enter_run(edge_now);
    end
  endfunction

  function automatic void accept_frame(int edge_now);
    int index;
    logic [31:0] word;
    index = frames_since_entry % DEPTH;
    frames_since_entry++;
    frames_total++;
    word = arith::compress(active_weights, cap_data);
    store_write(index, word, edge_now + 10);
    last_latch_edge = edge_now + 10;
    last_latch_time = $realtime + sample_period * 10.5;
    cap_busy_until = edge_now + 3;
    if (measure_start >= 0 && edge_now >= measure_start && edge_now < measure_start + measure_length)
      measure_frames++;
    if (cap_mode == CAP_SCRIPT && cap_script.size() > 0) void'(cap_script.pop_front());
    if (req_mode == REQ_RMW) plan_rmw(edge_now, index);
  endfunction

  function automatic void accept_bundle(int edge_now);
    int group [16];
    int cycles;
    int index;
    int channel;
    int lanes_used;
    int words_used;
    expect_t entry;
    arith::issue_groups(LANES, 32'(req_valid), 256'(req_data), group, cycles);
    lanes_used = 0;
    for (int i = 0; i < LANES; i++) begin
      if (!req_valid[i]) continue;
      lanes_used++;
      index = int'(req_data[16*i +: 12]);
      channel = int'(req_data[16*i + 12 +: 4]);
      entry.due_edge = edge_now + 8 + group[i];
      entry.value = arith::reconstruct(active_weights, active_rshift, store_read(index, edge_now + 2 + group[i]), channel);
      entry.accept_edge = edge_now;
      entry.clean = (cycles == 1);
      entry.has_file = offered.has_file[i];
      entry.file_value = offered.file_value[i];
      entry.index = index;
      entry.channel = channel;
      expected[i].push_back(entry);
    end
    words_used = 0;
    for (int i = 0; i < LANES; i++)
      if (req_valid[i]) begin
        bit first;
        first = 1'b1;
        for (int j = 0; j < i; j++)
          if (req_valid[j] && req_data[16*j +: 12] == req_data[16*i +: 12]) first = 1'b0;
        if (first) words_used++;
      end
    merged_lanes += lanes_used - words_used;
    bundles_by_cycles[cycles]++;
    bundles_total++;
    req_blocked_until = edge_now + cycles - 1;
    if (req_mode == REQ_SCRIPT && req_script.size() > 0) void'(req_script.pop_front());
  endfunction

  // one clk_sample cycle: outputs and inputs as seen by the next rising edge
  always @(negedge clk_sample) begin : sample_cycle
    int edge_next;
    logic cap_seen;
    logic req_seen;
    logic [LANES-1:0] valid_seen;
    logic [14*LANES-1:0] data_seen;
    bit accepted;
    edge_next = edge_num + 1;
    cap_seen = cap_ready;
    req_seen = req_ready;
    valid_seen = rec_valid;
    data_seen = rec_data;
    drive_sample_inputs(edge_next);
    offered_taken = 1'b0;
    if (sample_armed) begin
      check_lane_outputs(edge_next, valid_seen, data_seen);
      if (!rst_sample_n) begin
        if (cap_seen !== 1'b0 || req_seen !== 1'b0)
          report::fail($sformatf("cap_ready %b req_ready %b during the sample reset", cap_seen, req_seen));
      end else begin
        update_run_state(edge_next, cap_seen, req_seen);
        accepted = 1'b0;
        if (model_run) begin
          if (cap_valid && cap_seen === 1'b1) accept_frame(edge_next);
          if (req_valid != '0 && req_seen === 1'b1) begin
            accept_bundle(edge_next);
            accepted = 1'b1;
          end
        end
        offered_taken = accepted;
        if (offered_planned && !accepted)
          report::fail($sformatf("planned bundle not accepted at edge %0d (req_ready %b)", edge_next, req_seen));
      end
    end
  end

  always @(posedge clk_sample) begin : sample_edge
    edge_num = edge_num + 1;
    en_hist[edge_num & 15] = enable_effective();
    if (model_run && !enable_effective()) en_low_in_run = 1'b1;
    if (!model_run && enable_effective() && !load_armed) begin
      load_armed = 1'b1;
      load_armed_edge = edge_num;
    end
    if (!rst_sample_n) begin
      srst_low_edges++;
      if (srst_low_edges >= 2) sample_armed = 1'b1;
    end
  end

  // AHB MASTER
  typedef enum int {OP_WRITE, OP_READ, OP_IDLE, OP_BUSY, OP_OTHER} op_kind_t;

  class ahb_op;
    op_kind_t    kind;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    logic [31:0] bus_data;
    logic [31:0] read_data;
    int          waits;
    int          held_cycles;
    bit          sequential;
    bit          done;
    function new(op_kind_t kind, logic [11:0] address, logic [31:0] data, logic [2:0] size, int waits);
      this.kind = kind;
      this.address = address;
      this.data = data;
      this.size = size;
      this.waits = waits;
      this.held_cycles = 0;
      this.done = 1'b0;
      this.read_data = '0;
      this.sequential = ($urandom_range(0, 3) == 0);
      this.bus_data = data;
    endfunction

    static ahb_op queue [$];

    static function ahb_op push(op_kind_t kind, logic [11:0] address, logic [31:0] data, logic [2:0] size, int waits);
      ahb_op op;
      op = new(kind, address, data, size, waits);
      // bytes outside the active lanes carry junk
      if (kind == OP_WRITE)
        op.bus_data = (data & stimulus::lane_mask(address, size)) | ($urandom & ~stimulus::lane_mask(address, size));
      queue.push_back(op);
      return op;
    endfunction
  endclass

  ahb_op address_op = null;
  ahb_op data_op = null;
  ahb_op finishing [$];
  ahb_op write_taking_effect = null;
  int    other_waits_left = 0;
  int    probe_cycles = 0;

  function automatic logic [31:0] ctrl_value();
    return {19'b0, rshift_reg, 7'b0, enable_reg};
  endfunction

  function automatic bit hold_allowed();
    return !model_run && (enable_effective() || $realtime - load_event_time < 3000.0);
  endfunction

  function automatic void set_enable(bit value);
    if (enable_reg && !value) enable_fall_time = $realtime;
    if (!enable_reg && value) load_event_time = $realtime;
    enable_reg = value;
  endfunction

  function automatic void apply_write(ahb_op op);
    logic [31:0] mask;
    logic [31:0] value;
    int slot;
    mask = stimulus::lane_mask(op.address, op.size);
    case (op.address[11:2])
      10'd0: begin
        value = (ctrl_value() & ~mask) | (op.data & mask);
        rshift_reg = value[12:8];
        if (mask[0]) begin
          if (!value[0]) begin
            set_enable(1'b0);
            enable_known = 1'b1;
          end else if (!rst_sample_n && $realtime - srst_fall_time >= 80.0) begin
            set_enable(1'b0);
            enable_known = 1'b1;
          end else if (!rst_sample_n || $realtime - srst_rise_time < 150.0) begin
            // the fabric side may or may not see SRESET yet
            set_enable(1'b0);
            enable_known = 1'b0;
            enable_known_at = 1.0e12;
          end else begin
            set_enable(1'b1);
            enable_known = 1'b1;
          end
        end
      end
      10'd1: begin
        if (mask[5] && op.data[5]) begin
          if (!rst_sample_n || $realtime - srst_rise_time < 150.0 || seen_set_at > $realtime) begin
            seen_known = 1'b0;
          end else begin
            seen_value = 1'b0;
            seen_known = 1'b1;
          end
        end
      end
      default: begin
        if (op.address >= WEIGHT0 && op.address < WEIGHT0 + 12'h040) begin
          slot = int'(op.address[5:2]);
          staging_reg[slot] = (staging_reg[slot] & ~mask) | (op.data & mask);
        end
      end
    endcase
  endfunction

  function automatic void check_status(logic [31:0] value, logic [31:0] mask, realtime now);
    logic [1:0] state;
    bit settled;
    state = value[1:0];
    settled = now - fabric_release_time >= 100.0;
    if ((value & mask & 32'hffff_ffcc) != 0)
      report::fail($sformatf("STATUS reads %08h: unused bits set", value));
    if (settled && mask[0]) begin
      if (model_run && now - entry_time >= 100.0 && state != RUN)
        report::fail($sformatf("STATUS.STATE %b while the sample side has been in RUN since %0.1f ns", state, entry_time));
      if (state == RUN && !model_run && now - exit_time > 125.0)
        report::fail($sformatf("STATUS.STATE RUN but the sample side left RUN at %0.1f ns", exit_time));
      if (state == DRAIN && (model_run || now - exit_time > 400.0))
        report::fail($sformatf("STATUS.STATE DRAIN with no RUN exit close before (last exit %0.1f ns)", exit_time));
      if (state == LOAD && now - enable_last_high() > 2000.0)
        report::fail($sformatf("STATUS.STATE LOAD although ENABLE has been 0 since %0.1f ns", enable_fall_time));
      if (!rst_sample_n && now - srst_fall_time >= 100.0 && state != STOPPED)
        report::fail($sformatf("STATUS.STATE %b during a sample reset", state));
      // DRAIN ends only when every frame is written and every sample returned. STATE reaches the
      // bus through two clk_fabric stages, so STOPPED cannot be read until a full fabric cycle
      // after the last write edge or the last sample edge.
      if ((state == STOPPED || state == LOAD) && !model_run && (exit_time - entry_time >= 100.0 || now - exit_time >= 100.0)) begin
        int due;
        due = 0;
        for (int i = 0; i < LANES; i++) due += expected[i].size();
        if (due > 0 || last_latch_edge > edge_num)
          report::fail($sformatf("STATUS.STATE %b with %0d samples still due and the last frame written at edge %0d (now %0d)",
                                 state, due, last_latch_edge, edge_num));
        else if (now - last_return_time <= FABRIC_PERIOD)
          report::fail($sformatf("STATUS.STATE %b at %0.1f ns, only %0.1f ns after the last sample was presented",
                                 state, now, now - last_return_time));
        else if (now - last_latch_time <= FABRIC_PERIOD)
          report::fail($sformatf("STATUS.STATE %b at %0.1f ns, less than a clk_fabric cycle after the last frame's write at edge %0d (%0.1f ns)",
                                 state, now, last_latch_edge, last_latch_time));
      end
    end
    if (settled && mask[4]) begin
      if (!rst_sample_n && now - srst_fall_time >= 100.0 && !value[4])
        report::fail("STATUS.SRESET is 0 during a sample reset");
      if (rst_sample_n && now - srst_rise_time >= 150.0 && value[4])
        report::fail($sformatf("STATUS.SRESET is 1 although the sample reset ended at %0.1f ns", srst_rise_time));
    end
    if (mask[5] && seen_known && value[5] != seen_value)
      report::fail($sformatf("STATUS.SRESET_SEEN is %b, expected %b", value[5], seen_value));
  endfunction

  function automatic void check_read(ahb_op op, realtime now);
    logic [31:0] mask;
    logic [31:0] expect_value;
    mask = stimulus::lane_mask(op.address, op.size);
    expect_value = '0;
    case (op.address[11:2])
      10'd0: begin
        expect_value = ctrl_value();
        if (!enable_known) mask[0] = 1'b0;
      end
      10'd1: begin
        check_status(op.read_data, mask, now);
        return;
      end
      default: begin
        if (op.address >= WEIGHT0 && op.address < WEIGHT0 + 12'h040)
          expect_value = staging_reg[op.address[5:2]];
      end
    endcase
    if ((op.read_data & mask) !== (expect_value & mask))
      report::fail($sformatf("read of %03h (size %0d) returned %08h, expected %08h under mask %08h",
                     op.address, op.size, op.read_data, expect_value, mask));
  endfunction

  function automatic void drive_address(ahb_op op);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = $urandom_range(0, 1);
    ahb_haddr = 12'($urandom);
    ahb_hsize = WORD;
    if (op == null) return;
    ahb_haddr = op.address;
    ahb_hsize = op.size;
    case (op.kind)
      OP_WRITE: begin
        ahb_hsel = 1'b1;
        ahb_htrans = op.sequential ? 2'b11 : 2'b10;
        ahb_hwrite = 1'b1;
      end
      OP_READ: begin
        ahb_hsel = 1'b1;
        ahb_htrans = op.sequential ? 2'b11 : 2'b10;
        ahb_hwrite = 1'b0;
      end
      OP_IDLE: begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b1;
      end
      OP_BUSY: begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b01;
        ahb_hwrite = 1'b1;
      end
      default: begin
        // a transfer to another slave, on an address that the block would decode
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
      end
    endcase
  endfunction

  // The master works at the falling edge of clk_fabric: what it drives there, and the HREADY it
  // computes from ahb_hreadyout, are what the next rising edge samples.
  always @(negedge clk_fabric) begin : ahb_master
    bit ready;
    if (!rst_fabric_n) begin
      address_op = null;
      data_op = null;
      ahb_hready = 1'b1;
      drive_address(null);
      ahb_hwdata = $urandom;
      if (probe_cycles == 2) begin
        // a write offered during the fabric reset must not be taken
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_haddr = WEIGHT0 + 12'h004;
        ahb_hsize = WORD;
      end
      if (probe_cycles > 0) probe_cycles--;
      if (fabric_armed) begin
        if (ahb_hreadyout !== 1'b1) report::fail("ahb_hreadyout low during the fabric reset");
        if (ahb_hresp !== 1'b0) report::fail("ahb_hresp high during the fabric reset");
      end
    end else begin
      ahb_hwdata = (data_op != null && data_op.kind inside {OP_WRITE, OP_OTHER}) ? data_op.bus_data : $urandom;
      if (address_op == null && ahb_op::queue.size() > 0) address_op = ahb_op::queue.pop_front();
      drive_address(address_op);

      ready = 1'b1;
      if (data_op != null) ready = (data_op.kind == OP_OTHER) ? (other_waits_left == 0) : (ahb_hreadyout === 1'b1);
      ahb_hready = ready;

      if (fabric_armed) begin
        if (ahb_hresp !== 1'b0) report::fail("ahb_hresp is not OKAY");
        if (data_op != null && data_op.kind == OP_READ && ahb_hreadyout !== 1'b1)
          report::fail($sformatf("read of %03h held with ahb_hreadyout low", data_op.address));
        if (data_op != null && data_op.kind == OP_WRITE && ahb_hreadyout !== 1'b1) begin
          if (data_op.held_cycles == 0) holds_seen++;
          data_op.held_cycles++;
          if (!hold_allowed())
            report::fail($sformatf("write of %03h held with no weight load under way", data_op.address));
          if (data_op.held_cycles > 80)
            report::fail($sformatf("write of %03h held for more than 80 cycles", data_op.address));
        end
        if ((data_op == null || data_op.kind == OP_OTHER) && ahb_hreadyout !== 1'b1 && !hold_allowed())
          report::fail("ahb_hreadyout low with no transfer of the block in its data phase");
      end

      if (ready) begin
        if (data_op != null) begin
          if (data_op.kind == OP_READ) begin
            data_op.read_data = ahb_hrdata;
            check_read(data_op, $realtime + FABRIC_PERIOD / 2.0);
          end else if (data_op.kind == OP_WRITE) begin
            write_taking_effect = data_op;
          end
          finishing.push_back(data_op);
        end
        data_op = null;
        if (address_op != null) begin
          if (address_op.kind inside {OP_WRITE, OP_READ, OP_OTHER}) begin
            data_op = address_op;
            other_waits_left = address_op.waits;
          end else begin
            finishing.push_back(address_op);
          end
          address_op = null;
        end
      end else if (data_op.kind == OP_OTHER) begin
        other_waits_left--;
      end
    end
  end

  always @(posedge clk_fabric) begin : ahb_edge
    if (!rst_fabric_n) fabric_armed = 1'b1;
    if (write_taking_effect != null) begin
      apply_write(write_taking_effect);
      write_taking_effect = null;
    end
    if (!seen_known && seen_set_at >= 0.0 && $realtime >= seen_set_at && rst_fabric_n) begin
      seen_value = 1'b1;
      seen_known = 1'b1;
      seen_set_at = -1.0;
    end
    if (!enable_known && $realtime >= enable_known_at) enable_known = 1'b1;
    while (finishing.size() > 0) begin
      ahb_op op;
      op = finishing.pop_front();
      op.done = 1'b1;
    end
  end

  // BUS TASKS
  task automatic sample_cycles(int count);
    repeat (count) @(posedge clk_sample);
    #1;
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge clk_fabric);
    #1;
  endtask

  function automatic ahb_op push_op(op_kind_t kind, logic [11:0] address, logic [31:0] data = '0,
                                     logic [2:0] size = WORD, int waits = 0);
    return ahb_op::push(kind, address, data, size, waits);
  endfunction

  task automatic wait_op(ahb_op op);
    int waited;
    waited = 0;
    while (!op.done) begin
      @(posedge clk_fabric);
      #1;
      waited++;
      if (waited > 600) begin
        report::fail($sformatf("AHB transfer to %03h did not complete", op.address));
        return;
      end
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = WORD);
    ahb_op op;
    op = push_op(OP_WRITE, address, data, size);
    wait_op(op);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, input logic [2:0] size = WORD);
    ahb_op op;
    op = push_op(OP_READ, address, '0, size);
    wait_op(op);
    data = op.read_data;
  endtask

  task automatic ahb_check(logic [11:0] address, logic [2:0] size = WORD);
    logic [31:0] ignored;
    ahb_read(address, ignored, size);
  endtask

  task automatic write_weights(weight_set_t weights);
    ahb_op last;
    for (int i = 0; i < 16; i++) last = push_op(OP_WRITE, WEIGHT0 + 12'(4*i), weights[i]);
    wait_op(last);
  endtask

  task automatic write_ctrl(bit enable, int rshift);
    ahb_write(CTRL, {19'b0, 5'(rshift), 7'b0, enable});
  endtask

  task automatic read_status(output logic [31:0] value);
    ahb_read(STATUS, value);
  endtask

  task automatic wait_state(logic [1:0] state, int limit_cycles, string context_text);
    logic [31:0] value;
    int start;
    start = edge_num;
    forever begin
      read_status(value);
      if (value[1:0] == state) return;
      if (edge_num - start > limit_cycles) begin
        report::fail($sformatf("%s: STATUS.STATE stayed %b, waiting for %b", context_text, value[1:0], state));
        return;
      end
      fabric_cycles(2);
    end
  endtask

  task automatic wait_run_entry(int limit_cycles, string context_text);
    int start;
    start = edge_num;
    while (!model_run) begin
      sample_cycles(1);
      if (edge_num - start > limit_cycles) begin
        report::fail($sformatf("%s: the block did not enter RUN within %0d cycles", context_text, limit_cycles));
        return;
      end
    end
  endtask

  task automatic wait_run_exit(int limit_cycles, string context_text);
    int start;
    start = edge_num;
    while (model_run) begin
      sample_cycles(1);
      if (edge_num - start > limit_cycles) begin
        report::fail($sformatf("%s: the block did not leave RUN within %0d cycles", context_text, limit_cycles));
        return;
      end
    end
  endtask

  task automatic wait_outputs_drained(int limit_cycles);
    int start;
    int pending;
    start = edge_num;
    forever begin
      pending = 0;
      for (int i = 0; i < LANES; i++) pending += expected[i].size();
      if (pending == 0) break;
      if (edge_num - start > limit_cycles) begin
        report::fail($sformatf("%0d samples still due after %0d cycles", pending, limit_cycles));
        return;
      end
      sample_cycles(1);
    end
    sample_cycles(12);
  endtask

  // Back-to-back STATUS reads behind the transfers already queued, with repeats collapsed, until
  // STATE shows final_state after some other state. Eight reads stay queued, so the bus reads STATUS
  // at every clk_fabric edge.
  task automatic trace_states(logic [1:0] final_state, int limit_cycles, output string trace);
    ahb_op reads [$];
    ahb_op head;
    int last;
    int changes;
    int start;
    bit done;
    trace = "";
    last = -1;
    changes = 0;
    start = edge_num;
    done = 1'b0;
    for (int i = 0; i < 8; i++) reads.push_back(push_op(OP_READ, STATUS));
    while (reads.size() > 0) begin
      head = reads.pop_front();
      wait_op(head);
      if (int'(head.read_data[1:0]) != last) begin
        last = int'(head.read_data[1:0]);
        trace = {trace, (changes == 0) ? "" : " ", $sformatf("%b", head.read_data[1:0])};
        changes++;
      end
      if ((last == int'(final_state) && changes >= 2) || edge_num - start > limit_cycles) done = 1'b1;
      if (!done) reads.push_back(push_op(OP_READ, STATUS));
    end
  endtask

  task automatic start_run(weight_set_t weights, int rshift, string context_text);
    write_weights(weights);
    write_ctrl(1'b1, rshift);
    wait_run_entry(400, context_text);
    wait_state(RUN, 200, context_text);
  endtask

  task automatic stop_run(string context_text);
    write_ctrl(1'b0, int'(rshift_reg));
    wait_state(STOPPED, 400, context_text);
  endtask

  task automatic traffic_off();
    cap_mode = CAP_OFF;
    req_mode = REQ_OFF;
    wait_outputs_drained(200);
  endtask

  // RESET LENGTHS
  // Every pulse is held to the minimum of the specification. A pulse shorter than the minimum plus
  // one cycle of its own clock is counted as a reset at the minimum length.
  localparam real SAMPLE_RESET_MINIMUM = 100.0;
  localparam int  FABRIC_RESET_CYCLES = 2;

  realtime sample_pulse_start = 0.0;
  realtime fabric_pulse_start = 0.0;
  int      fabric_pulse_edges = 0;
  bit      fabric_during_sample = 1'b1;
  bit      sample_during_fabric = 1'b1;
  bit      sample_pulse_minimum = 1'b0;
  bit      fabric_pulse_minimum = 1'b0;
  int      minimum_sample_alone = 0;
  int      minimum_fabric_alone = 0;
  int      minimum_both = 0;

  always @(negedge rst_sample_n) begin
    sample_pulse_start = $realtime;
    fabric_during_sample = !rst_fabric_n;
    if (!rst_fabric_n) sample_during_fabric = 1'b1;
  end

  always @(negedge rst_fabric_n) begin
    fabric_pulse_start = $realtime;
    fabric_pulse_edges = 0;
    sample_during_fabric = !rst_sample_n;
    if (!rst_sample_n) fabric_during_sample = 1'b1;
  end

  always @(posedge clk_fabric) if (!rst_fabric_n) fabric_pulse_edges++;

  // An overlapping pair is counted when the second of the two is released.
  // A release at time 0 ends no pulse.
  always @(posedge rst_sample_n) if ($realtime > 0.0) begin : sample_pulse_check
    realtime length;
    length = $realtime - sample_pulse_start;
    sample_pulse_minimum = (length < SAMPLE_RESET_MINIMUM + sample_period);
    if (length < SAMPLE_RESET_MINIMUM - 0.001)
      report::fail($sformatf("rst_sample_n low for %0.3f ns, below the %0.1f ns minimum", length, SAMPLE_RESET_MINIMUM));
    else if (!fabric_during_sample && sample_pulse_minimum)
      minimum_sample_alone++;
    else if (fabric_during_sample && rst_fabric_n && sample_pulse_minimum && fabric_pulse_minimum)
      minimum_both++;
  end

  always @(posedge rst_fabric_n) if ($realtime > 0.0) begin : fabric_pulse_check
    realtime length;
    length = $realtime - fabric_pulse_start;
    fabric_pulse_minimum = (length < FABRIC_PERIOD * (FABRIC_RESET_CYCLES + 1));
    if (fabric_pulse_edges < FABRIC_RESET_CYCLES || length < FABRIC_PERIOD * FABRIC_RESET_CYCLES - 0.01)
      report::fail($sformatf("rst_fabric_n low for %0.3f ns and %0d clk_fabric edges, below the minimum of %0d cycles",
                             length, fabric_pulse_edges, FABRIC_RESET_CYCLES));
    else if (!sample_during_fabric && fabric_pulse_minimum)
      minimum_fabric_alone++;
    else if (sample_during_fabric && rst_sample_n && sample_pulse_minimum && fabric_pulse_minimum)
      minimum_both++;
  end

  // RESETS
  function automatic real sample_reset_length(real length_ns);
    return reset_early ? length_ns - sample_period : length_ns;
  endfunction

  task automatic sample_reset_pulse(real length_ns);
    @(negedge clk_sample);
    #1;
    assert_sample_reset();
    #(sample_reset_length(length_ns));
    release_sample_reset();
  endtask

  function automatic void assert_sample_reset();
    rst_sample_n = 1'b0;
    srst_fall_time = $realtime;
    srst_low_edges = 0;
    for (int i = 0; i < LANES; i++) expected[i].delete();
    rmw_plan.delete();
    last_latch_edge = 0;
    last_latch_time = -1.0e9;
    if (model_run) leave_run();
    load_armed = 1'b0;
    set_enable(1'b0);
    enable_known = 1'b0;
    enable_known_at = $realtime + 80.0;
    load_event_time = $realtime;
    seen_known = 1'b0;
    seen_set_at = $realtime + 80.0;
  endfunction

  function automatic void release_sample_reset();
    rst_sample_n = 1'b1;
    srst_rise_time = $realtime;
  endfunction

  function automatic void assert_fabric_reset();
    if (ahb_op::queue.size() > 0 || address_op != null || data_op != null)
      report::fail("bench: fabric reset asserted with an AHB transfer under way");
    rst_fabric_n = 1'b0;
    set_enable(1'b0);
    enable_known = 1'b1;
    rshift_reg = '0;
    staging_reg = '0;
    seen_value = 1'b0;
    seen_known = 1'b1;
    seen_set_at = -1.0;
    load_event_time = $realtime;
  endfunction

  // Release follows a rising edge of clk_fabric, as a bus system releases HRESETn.
  task automatic fabric_reset_pulse(int cycles, bit probe);
    realtime start;
    start = $realtime;
    assert_fabric_reset();
    probe_cycles = probe ? 2 : 0;
    if (reset_early) cycles--;
    repeat (cycles) @(posedge clk_fabric);
    if ($realtime + 1.0 < start + FABRIC_PERIOD * cycles - 0.01) @(posedge clk_fabric);
    #1;
    rst_fabric_n = 1'b1;
    fabric_release_time = $realtime;
    load_event_time = $realtime;
    if (!rst_sample_n || $realtime - srst_rise_time < 150.0) begin
      seen_known = 1'b0;
      seen_set_at = -1.0;
    end
  endtask

  task automatic clear_sreset_seen();
    logic [31:0] value;
    int start;
    start = edge_num;
    forever begin
      read_status(value);
      if (!value[4] && $realtime - srst_rise_time >= 150.0) break;
      if (edge_num - start > 400) begin
        report::fail("STATUS.SRESET did not fall after the sample reset");
        break;
      end
      fabric_cycles(2);
    end
    ahb_write(STATUS, 32'h0000_0020, BYTE);
    ahb_check(STATUS);
  endtask

  task automatic power_on();
    #(300.0);
    @(posedge clk_fabric);
    #1;
    rst_fabric_n = 1'b1;
    fabric_release_time = $realtime;
    seen_known = 1'b0;
    seen_set_at = -1.0;
    @(negedge clk_sample);
    #1;
    release_sample_reset();
    enable_known = 1'b1;
    fabric_cycles(4);
    clear_sreset_seen();
  endtask

  // TESTS
  task automatic test_workload();
    weight_set_t first;
    weight_set_t second;
    logic [31:0] value;
    int rshift;
    power_on();
    first = stimulus::random_weights();
    rshift = $urandom_range(15, 18);
    start_run(first, rshift, "workload start");
    cap_mode = CAP_EVERY;
    req_mode = REQ_DISTINCT;
    sample_cycles(2);
    measure_length = 17000;
    measure_start = edge_num + 2;

    // staging written in RUN is for the next LOAD only
    fabric_cycles(200);
    second = stimulus::random_weights();
    write_weights(second);
    ahb_write(CTRL, {19'b0, 5'(rshift + 1), 7'b0, 1'b1});
    while (edge_num < measure_start + measure_length) begin
      read_status(value);
      fabric_cycles(60);
    end

    traffic_off();
    stop_run("workload stop");
    begin
      int lane_rate;
      lane_rate = 1000000;
      for (int i = 0; i < LANES; i++)
        if (measure_samples[i] * 1000 / measure_length < lane_rate) lane_rate = measure_samples[i] * 1000 / measure_length;
      if (frames_since_entry < DEPTH + 100) report::fail($sformatf("the store did not wrap (%0d frames)", frames_since_entry));
      $display("FIGURE readback_latency_cycles %0d", max_clean_latency);
      $display("FIGURE lane_rate_permille %0d", lane_rate);
      $display("FIGURE capture_frames_per_kcycle %0d", measure_frames * 1000 / measure_length);
      measure_start = -1;
    end

    // a second LOAD with the staging written in RUN
    write_ctrl(1'b1, rshift + 1);
    wait_run_entry(400, "workload reload");
    cap_mode = CAP_EVERY;
    req_mode = REQ_DISTINCT;
    sample_cycles(800);
    traffic_off();
    stop_run("workload end");
  endtask

  task automatic test_collide();
    power_on();
    start_run(stimulus::random_weights(), $urandom_range(14, 19), "collide start");
    cap_mode = CAP_EVERY;
    sample_cycles(1200);
    req_mode = REQ_COLLIDE;
    sample_cycles(6000);
    cap_mode = CAP_SOMETIMES;
    sample_cycles(3000);
    traffic_off();
    if (bundles_by_cycles[LANES] < 50 || bundles_by_cycles[2] < 50 || bundles_by_cycles[3] < 20 || merged_lanes < 100 ||
        example_bundles < 20)
      report::fail($sformatf("collision cases not reached: k=2 %0d, k=3 %0d, k=4 %0d, merged lanes %0d, example bundles %0d",
                     bundles_by_cycles[2], bundles_by_cycles[3], bundles_by_cycles[LANES], merged_lanes, example_bundles));
    stop_run("collide stop");
  endtask

  task automatic test_rmw();
    power_on();
    start_run(stimulus::random_weights(), $urandom_range(15, 18), "rmw start");
    cap_mode = CAP_EVERY;
    req_mode = REQ_RMW;
    while (frames_since_entry < DEPTH + 200) sample_cycles(100);
    cap_mode = CAP_OFF;
    sample_cycles(12);
    traffic_off();
    if (forwarded_first_fill < 100 || forwarded_wrapped < 100 || before_write_empty < 100 || before_write_old < 20)
      report::fail($sformatf("read-meets-write cases not reached: forwarded %0d/%0d, one edge early %0d/%0d",
                     forwarded_first_fill, forwarded_wrapped, before_write_empty, before_write_old));
    stop_run("rmw stop");
  endtask

  function automatic bit vector_files_present();
    string names [5];
    int fd;
    names = '{"weights.hex", "rshift.hex", "frames.hex", "words.hex", "samples.hex"};
    foreach (names[i]) begin
      fd = $fopen({"tests/cases/arith/", names[i]}, "r");
      if (fd == 0) begin
        report::fail($sformatf("vector file tests/cases/arith/%s cannot be read", names[i]));
        return 1'b0;
      end
      $fclose(fd);
    end
    return 1'b1;
  endfunction

  function automatic weight_set_t vector_weight_set(int matrix);
    weight_set_t weights;
    for (int i = 0; i < 16; i++) weights[i] = vector_weights[16*matrix + i][31:0];
    return weights;
  endfunction

  // The bench's own arithmetic against the vector files, before any traffic.
  function automatic void check_vector_arithmetic();
    weight_set_t weights;
    logic [31:0] word;
    logic [13:0] sample;
    int mismatches;
    for (int i = 0; i < VECTOR_MATRICES*16; i++) vector_weights[i] = {4'hf, 32'b0};
    for (int i = 0; i < VECTOR_MATRICES; i++) vector_rshift[i] = 8'hff;
    for (int i = 0; i < VECTOR_FRAMES; i++) vector_frames[i] = {4'hf, 192'b0};
    for (int i = 0; i < VECTOR_MATRICES*VECTOR_FRAMES; i++) vector_words[i] = {4'hf, 32'b0};
    for (int i = 0; i < VECTOR_MATRICES*VECTOR_FRAMES*16; i++) vector_samples[i] = 16'hffff;
    $readmemh("tests/cases/arith/weights.hex", vector_weights);
    $readmemh("tests/cases/arith/rshift.hex", vector_rshift);
    $readmemh("tests/cases/arith/frames.hex", vector_frames);
    $readmemh("tests/cases/arith/words.hex", vector_words);
    $readmemh("tests/cases/arith/samples.hex", vector_samples);
    for (int i = 0; i < VECTOR_MATRICES; i++)
      if (vector_rshift[i] > 31) report::fail($sformatf("rshift.hex line %0d missing or above 31", i + 1));
    for (int i = 0; i < VECTOR_FRAMES; i++)
      if (vector_frames[i][195:192] != 0) report::fail($sformatf("frames.hex line %0d missing", i + 1));
    for (int i = 0; i < VECTOR_MATRICES*VECTOR_FRAMES; i++)
      if (vector_words[i][35:32] != 0) report::fail($sformatf("words.hex line %0d missing", i + 1));
    for (int i = 0; i < VECTOR_MATRICES*VECTOR_FRAMES*16; i++)
      if (vector_samples[i] > 16'h3fff) report::fail($sformatf("samples.hex line %0d missing or above 3FFF", i + 1));
    for (int i = 0; i < VECTOR_MATRICES*16; i++)
      if (vector_weights[i][35:32] != 0) report::fail($sformatf("weights.hex line %0d missing", i + 1));
    if (report::errors > 0) return;

    mismatches = 0;
    for (int m = 0; m < VECTOR_MATRICES; m++) begin
      weights = vector_weight_set(m);
      for (int n = 0; n < VECTOR_FRAMES; n++) begin
        word = arith::compress(weights, vector_frames[n][191:0]);
        if (word !== vector_words[m*VECTOR_FRAMES + n][31:0]) begin
          mismatches++;
          if (mismatches <= 4)
            report::fail($sformatf("matrix %0d frame %0d: bench word %08h, words.hex %08h", m, n, word,
                           vector_words[m*VECTOR_FRAMES + n][31:0]));
        end
        for (int c = 0; c < 16; c++) begin
          sample = arith::reconstruct(weights, int'(vector_rshift[m]), vector_words[m*VECTOR_FRAMES + n][31:0], c);
          if (sample !== vector_samples[(m*VECTOR_FRAMES + n)*16 + c][13:0]) begin
            mismatches++;
            if (mismatches <= 4)
              report::fail($sformatf("matrix %0d frame %0d channel %0d: bench sample %04h, samples.hex %04h", m, n, c, sample,
                             vector_samples[(m*VECTOR_FRAMES + n)*16 + c][13:0]));
          end
        end
      end
    end
    $display("vector files: %0d words and %0d samples compared with the bench arithmetic, %0d mismatches",
             VECTOR_MATRICES*VECTOR_FRAMES, VECTOR_MATRICES*VECTOR_FRAMES*16, mismatches);
  endfunction

  // One LOAD and RUN: the frames are captured as indices 0.., then every channel of each is read.
  task automatic arith_pass(weight_set_t weights, int rshift, logic [191:0] frames [$], int matrix);
    bundle_t bundle;
    int count;
    count = frames.size();
    start_run(weights, rshift, $sformatf("arith matrix %0d", matrix));
    cap_script = frames;
    cap_mode = CAP_SCRIPT;
    while (cap_script.size() > 0) sample_cycles(4);
    cap_mode = CAP_OFF;
    sample_cycles(12);
    req_script.delete();
    for (int n = 0; n < count; n++)
      for (int quad = 0; quad < 4; quad++) begin
        bundle = '0;
        for (int i = 0; i < LANES; i++) begin
          bundle.valid[i] = 1'b1;
          bundle.data[16*i +: 16] = request_word(n, 4*quad + i);
          if (matrix < VECTOR_MATRICES) begin
            bundle.has_file[i] = 1'b1;
            bundle.file_value[i] = vector_samples[(matrix*VECTOR_FRAMES + n)*16 + 4*quad + i][13:0];
          end
        end
        req_script.push_back(bundle);
      end
    req_mode = REQ_SCRIPT;
    while (req_script.size() > 0) sample_cycles(8);
    req_mode = REQ_OFF;
    wait_outputs_drained(100);
    stop_run($sformatf("arith matrix %0d stop", matrix));
  endtask

  task automatic test_arith();
    logic [191:0] frames [$];
    weight_set_t weights;
    int checked;
    if (!vector_files_present()) return;
    check_vector_arithmetic();
    if (report::errors > 0) return;
    power_on();
    for (int n = 0; n < VECTOR_FRAMES; n++) frames.push_back(vector_frames[n][191:0]);
    for (int m = 0; m < VECTOR_MATRICES; m++) begin
      checked = file_samples_checked;
      arith_pass(vector_weight_set(m), int'(vector_rshift[m]), frames, m);
      if (file_samples_checked - checked != VECTOR_FRAMES*16)
        report::fail($sformatf("matrix %0d: %0d samples compared with samples.hex, expected %0d", m,
                       file_samples_checked - checked, VECTOR_FRAMES*16));
    end

    // extreme shifts and weights of the bench's own
    for (int pass = 0; pass < 4; pass++) begin
      frames.delete();
      for (int n = 0; n < VECTOR_FRAMES; n++) frames.push_back(vector_frames[n][191:0]);
      for (int n = 0; n < 32; n++) frames.push_back(stimulus::random_frame());
      weights = stimulus::random_weights();
      if (pass == 1) for (int i = 0; i < 16; i++) weights[i] = {4{($urandom_range(0, 1) ? 8'h80 : 8'h7f)}};
      if (pass == 3) for (int i = 0; i < 16; i++) weights[i] = weights[i] & 32'h0303_0303;
      case (pass)
        0: arith_pass(weights, 0, frames, VECTOR_MATRICES + pass);
        1: arith_pass(weights, 31, frames, VECTOR_MATRICES + pass);
        2: arith_pass(weights, 1, frames, VECTOR_MATRICES + pass);
        default: arith_pass(weights, 3, frames, VECTOR_MATRICES + pass);
      endcase
    end
  endtask

  task automatic test_ahb();
    weight_set_t weights;
    logic [31:0] value;
    ahb_op op;
    logic [11:0] address;
    power_on();

    // word access to every register
    weights = stimulus::random_weights();
    write_weights(weights);
    for (int i = 0; i < 16; i++) ahb_check(WEIGHT0 + 12'(4*i));
    ahb_write(CTRL, 32'hffff_fffe);
    ahb_check(CTRL);
    ahb_check(STATUS);

    // byte and halfword writes, reads of every size
    for (int i = 0; i < 16; i++) begin
      address = WEIGHT0 + 12'(4*i);
      ahb_write(address + 12'($urandom_range(0, 3)), $urandom, BYTE);
      ahb_write(address + 12'(2*$urandom_range(0, 1)), $urandom, HALFWORD);
      ahb_check(address);
      for (int b = 0; b < 4; b++) ahb_check(address + 12'(b), BYTE);
      ahb_check(address, HALFWORD);
      ahb_check(address + 12'd2, HALFWORD);
    end
    ahb_write(CTRL + 12'd1, 32'h0000_1700, BYTE);
    ahb_check(CTRL);
    ahb_write(CTRL + 12'd2, 32'hffff_0000, HALFWORD);
    ahb_check(CTRL);
    for (int s = 3; s < 8; s++) begin
      ahb_write(WEIGHT0 + 12'(4*(s + 5)), $urandom, 3'(s));
      ahb_check(WEIGHT0 + 12'(4*(s + 5)));
      ahb_check(WEIGHT0 + 12'(4*(s + 5)), 3'(s));
    end

    // back-to-back: each read follows a write to the same register in the next cycle
    for (int i = 0; i < 16; i++) begin
      void'(push_op(OP_WRITE, WEIGHT0 + 12'(4*i), $urandom));
      void'(push_op(OP_READ, WEIGHT0 + 12'(4*i)));
      void'(push_op(OP_WRITE, WEIGHT0 + 12'(4*i) + 12'($urandom_range(0, 3)), $urandom, BYTE));
      op = push_op(OP_READ, WEIGHT0 + 12'(4*i));
    end
    void'(push_op(OP_WRITE, CTRL, 32'h0000_0a00));
    op = push_op(OP_READ, CTRL);
    wait_op(op);

    // HREADY low from another slave's wait states while the block sees its address phase
    for (int i = 0; i < 12; i++) begin
      void'(push_op(OP_OTHER, WEIGHT0 + 12'(4*(i % 16)), $urandom, WORD, i % 5));
      void'(push_op(OP_WRITE, WEIGHT0 + 12'(4*((i + 3) % 16)), $urandom));
      void'(push_op(OP_OTHER, WEIGHT0 + 12'(4*((i + 3) % 16)), $urandom, WORD, (i + 2) % 4));
      void'(push_op(OP_READ, WEIGHT0 + 12'(4*((i + 3) % 16))));
      op = push_op(OP_OTHER, CTRL, 32'hffff_ffff, WORD, 1 + i % 3);
      wait_op(op);
    end
    for (int i = 0; i < 16; i++) ahb_check(WEIGHT0 + 12'(4*i));
    ahb_check(CTRL);

    // IDLE, BUSY and deselected transfers are ignored
    for (int i = 0; i < 16; i++) begin
      void'(push_op(OP_IDLE, WEIGHT0 + 12'(4*i), $urandom));
      void'(push_op(OP_BUSY, WEIGHT0 + 12'(4*((i + 1) % 16)), $urandom));
      void'(push_op(OP_IDLE, CTRL, 32'hffff_ffff));
      op = push_op(OP_BUSY, STATUS, 32'hffff_ffff);
      wait_op(op);
      ahb_check(WEIGHT0 + 12'(4*i));
    end
    for (int i = 0; i < 16; i++) ahb_check(WEIGHT0 + 12'(4*i));
    ahb_check(CTRL);

    // unmapped offsets read as zero and ignore writes
    for (int i = 0; i < 40; i++) begin
      case (i % 4)
        0: address = 12'h008 + 12'(4*$urandom_range(0, 13));
        1: address = 12'h080 + 12'(4*$urandom_range(0, 991));
        2: address = 12'hffc;
        default: address = 12'h008;
      endcase
      ahb_write(address, 32'hffff_ffff);
      ahb_write(address + 12'($urandom_range(0, 3)), 32'hffff_ffff, BYTE);
      ahb_check(address);
    end
    for (int i = 0; i < 16; i++) ahb_check(WEIGHT0 + 12'(4*i));
    ahb_check(CTRL);

    // STATUS: read-only state, SRESET while the sample reset lasts, SRESET_SEEN cleared by writing 1
    ahb_write(STATUS, 32'hffff_ffdf);
    ahb_check(STATUS);
    fork
      sample_reset_pulse(600.0);
    join_none
    fabric_cycles(8);
    read_status(value);
    if (!value[4] || !value[5]) report::fail($sformatf("STATUS %08h during a sample reset, SRESET and SRESET_SEEN expected", value));
    ahb_write(CTRL, 32'h0000_1301);
    ahb_check(CTRL);
    ahb_write(STATUS, 32'h0000_0020, BYTE);
    fabric_cycles(30);
    clear_sreset_seen();
    sample_reset_pulse(100.0);
    fabric_cycles(10);
    ahb_write(STATUS, 32'hffff_ffdf);
    ahb_write(STATUS + 12'd1, 32'h0000_2020, BYTE);
    ahb_write(STATUS + 12'd2, 32'h0020_0020, HALFWORD);
    read_status(value);
    if (!value[5]) report::fail("SRESET_SEEN cleared by a write without bit 5");
    ahb_write(STATUS, 32'h0000_0020, HALFWORD);
    read_status(value);
    if (value[5]) report::fail("SRESET_SEEN still set after writing 1");

    // writes held while the load grant is up, reads never held
    weights = stimulus::random_weights();
    write_weights(weights);
    holds_seen = 0;
    write_ctrl(1'b1, 17);
    for (int i = 0; i < 24; i++) void'(push_op(OP_WRITE, WEIGHT0 + 12'(4*(i % 16)), weights[i % 16]));
    for (int i = 0; i < 60; i++) begin
      void'(push_op(OP_WRITE, WEIGHT0 + 12'(4*(i % 16)), weights[i % 16]));
      void'(push_op(OP_READ, WEIGHT0 + 12'(4*((i + 5) % 16))));
      op = push_op(OP_READ, STATUS);
    end
    wait_op(op);
    if (holds_seen == 0) report::fail("no write was held during the weight load");
    wait_run_entry(400, "ahb load");
    cap_mode = CAP_EVERY;
    req_mode = REQ_DISTINCT;
    sample_cycles(200);
    traffic_off();
    stop_run("ahb stop");
  endtask

  task automatic test_enable();
    weight_set_t weights;
    int entries_before;
    ahb_op op;
    string trace;
    int loads_seen;
    power_on();

    // STATE through a load and a drain, read back to back
    write_weights(stimulus::random_weights());
    void'(push_op(OP_WRITE, CTRL, {19'b0, 5'd16, 7'b0, 1'b1}));
    trace_states(RUN, 400, trace);
    if (trace != "00 01 11" && trace != "01 11")
      report::fail($sformatf("STATUS.STATE went %s after ENABLE was set, expected 00 01 11", trace));
    wait_run_entry(400, "enable start");
    cap_mode = CAP_EVERY;
    req_mode = REQ_DISTINCT;
    sample_cycles(400);
    void'(push_op(OP_WRITE, CTRL, {19'b0, 5'd16, 7'b0, 1'b0}));
    trace_states(STOPPED, 400, trace);
    if (trace != "11 10 00")
      report::fail($sformatf("STATUS.STATE went %s after ENABLE was cleared in mid-traffic, expected 11 10 00", trace));
    void'(push_op(OP_WRITE, CTRL, {19'b0, 5'd16, 7'b0, 1'b1}));
    trace_states(RUN, 400, trace);
    wait_run_entry(400, "enable restart");
    sample_cycles(200);

    // staging written in RUN waits for the next LOAD
    write_weights(stimulus::random_weights());
    ahb_write(CTRL, {19'b0, 5'd17, 7'b0, 1'b1});
    sample_cycles(300);

    // back-to-back CTRL writes in mid-traffic, 0 then 1, with 0 to 3 idle cycles between
    for (int gap = 0; gap < 4; gap++) begin
      entries_before = run_entries;
      void'(push_op(OP_WRITE, CTRL, {19'b0, 5'(16 + gap), 7'b0, 1'b0}));
      for (int i = 0; i < gap; i++) void'(push_op(OP_IDLE, CTRL));
      op = push_op(OP_WRITE, CTRL, {19'b0, 5'(16 + gap), 7'b0, 1'b1});
      wait_op(op);
      wait_run_exit(100, "enable toggle");
      wait_run_entry(600, "enable toggle");
      sample_cycles(20);
      if (run_entries != entries_before + 1)
        report::fail($sformatf("CTRL 0 then 1 with %0d idle cycles: %0d entries into RUN", gap, run_entries - entries_before));
      sample_cycles(300);
      write_weights(stimulus::random_weights());
      sample_cycles(100);
    end

    // ENABLE dropped while in LOAD; a staging write right after
    loads_seen = 0;
    holds_seen = 0;
    for (int delay = 0; delay < 8; delay++) begin
      int entries;
      traffic_off();
      stop_run("enable before drop");
      weights = stimulus::random_weights();
      write_weights(weights);
      cap_mode = CAP_EVERY;
      req_mode = REQ_DISTINCT;
      write_ctrl(1'b1, 18);
      entries = run_entries;
      fabric_cycles(delay);
      void'(push_op(OP_WRITE, CTRL, {19'b0, 5'd18, 7'b0, 1'b0}));
      void'(push_op(OP_WRITE, WEIGHT0 + 12'h014, 32'h1234_5678 ^ $urandom));
      trace_states(STOPPED, 400, trace);
      if (trace == "00 01 00" || trace == "01 00") loads_seen++;
      else if (trace != "01 11 10 00" && trace != "00 01 11 10 00")
        report::fail($sformatf("STATUS.STATE went %s after ENABLE was dropped %0d cycles into the load", trace, delay));
      fabric_cycles(20);
      wait_state(STOPPED, 400, "enable dropped in LOAD");
      if (run_entries != entries)
        $display("note: ENABLE dropped %0d cycles after it was set, LOAD had already ended", delay);
      ahb_check(WEIGHT0 + 12'h014);
      write_ctrl(1'b1, 19);
      wait_run_entry(400, "enable after drop");
      sample_cycles(150);
    end
    if (loads_seen == 0) report::fail("ENABLE was never dropped while STATUS showed LOAD");
    if (holds_seen == 0) report::fail("no staging write was held by a load with ENABLE dropped");

    // DRAIN with frames alone in flight
    // The lanes are idle, so only the last frame's write can hold STOPPED back.
    req_mode = REQ_OFF;
    for (int round = 0; round < 4; round++) begin
      wait_outputs_drained(100);
      sample_cycles(round);
      void'(push_op(OP_WRITE, CTRL, {19'b0, 5'd19, 7'b0, 1'b0}));
      trace_states(STOPPED, 400, trace);
      if (trace != "11 10 00")
        report::fail($sformatf("STATUS.STATE went %s when ENABLE was cleared with frames alone in flight, expected 11 10 00",
                               trace));
      if (last_latch_time < exit_time)
        report::fail("no frame was in flight when the drain began");
      write_ctrl(1'b1, 19);
      wait_run_entry(400, "enable frames-only restart");
    end

    // DRAIN with a single lane in flight, each lane in turn
    cap_mode = CAP_OFF;
    for (int lane = 0; lane < LANES; lane++) begin
      req_lanes = LANES'(1) << lane;
      req_mode = REQ_DISTINCT;
      sample_cycles(40);
      void'(push_op(OP_WRITE, CTRL, {19'b0, 5'd19, 7'b0, 1'b0}));
      trace_states(STOPPED, 400, trace);
      if (trace != "11 10 00")
        report::fail($sformatf("STATUS.STATE went %s when ENABLE was cleared with lane %0d alone busy, expected 11 10 00",
                               trace, lane));
      write_ctrl(1'b1, 19);
      wait_run_entry(400, "enable single lane restart");
    end
    req_lanes = '1;
    traffic_off();
    stop_run("enable stop");
  endtask

  task automatic test_sreset();
    weight_set_t second;
    logic [31:0] value;
    ahb_op op;
    power_on();
    start_run(stimulus::random_weights(), 17, "sreset start");
    cap_mode = CAP_EVERY;
    req_mode = REQ_DISTINCT;
    sample_cycles(300 + $urandom_range(0, 20));

    // minimum-length sample reset with the staging half written; the rest goes in during the reset
    second = stimulus::random_weights();
    for (int i = 0; i < 8; i++) op = push_op(OP_WRITE, WEIGHT0 + 12'(4*i), second[i]);
    wait_op(op);
    ahb_write(CTRL, {19'b0, 5'd18, 7'b0, 1'b1});
    fork
      sample_reset_pulse(100.0);
    join_none
    sample_cycles(1);
    for (int i = 8; i < 16; i++) op = push_op(OP_WRITE, WEIGHT0 + 12'(4*i), second[i]);
    void'(push_op(OP_READ, WEIGHT0));
    op = push_op(OP_READ, WEIGHT0 + 12'h03c);
    wait_op(op);
    sample_cycles(40);
    clear_sreset_seen();
    ahb_check(CTRL);
    read_status(value);
    if (value[1:0] != STOPPED) report::fail($sformatf("STATUS.STATE %b after the sample reset", value[1:0]));
    sample_cycles(100);
    if (model_run) report::fail("the block restarted without ENABLE");
    write_ctrl(1'b1, 18);
    wait_run_entry(400, "sreset restart");
    sample_cycles(500);

    // long sample reset: a write of ENABLE = 1 while SRESET is seen is lost
    fork
      sample_reset_pulse(500.0);
    join_none
    fabric_cycles(6);
    read_status(value);
    write_ctrl(1'b1, 18);
    ahb_check(CTRL);
    sample_cycles(80);
    clear_sreset_seen();
    ahb_check(CTRL);
    sample_cycles(100);
    if (model_run) report::fail("the block restarted after ENABLE was written during the sample reset");
    write_ctrl(1'b1, 16);
    wait_run_entry(400, "sreset second restart");
    sample_cycles(300);

    // sample reset during LOAD, DRAIN and STOPPED
    for (int place = 0; place < 3; place++) begin
      case (place)
        0: begin
          write_ctrl(1'b0, 16);
          wait_state(STOPPED, 400, "sreset before load");
          write_weights(stimulus::random_weights());
          write_ctrl(1'b1, 17);
          sample_cycles($urandom_range(1, 12));
        end
        1: begin
          write_ctrl(1'b0, 17);
          sample_cycles($urandom_range(1, 4));
        end
        default: begin
          write_ctrl(1'b0, 18);
          wait_state(STOPPED, 400, "sreset in stopped");
        end
      endcase
      sample_reset_pulse(100.0 + 12.5 * $urandom_range(0, 4));
      sample_cycles(30);
      clear_sreset_seen();
      ahb_check(CTRL);
      sample_cycles(50);
      if (model_run) report::fail("the block restarted without ENABLE");
      write_weights(stimulus::random_weights());
      write_ctrl(1'b1, 16 + place);
      wait_run_entry(400, "sreset restart after reset in LOAD, DRAIN or STOPPED");
      sample_cycles(200);
    end
    traffic_off();
    stop_run("sreset stop");
  endtask

  // Fabric reset in RUN, then swept over every clk_sample cycle of a weight load.
  task automatic test_freset();
    weight_set_t weights;
    ahb_op op;
    int load_cycles;
    int start;
    power_on();
    weights = stimulus::random_weights();
    start_run(weights, 17, "freset start");
    cap_mode = CAP_EVERY;
    req_mode = REQ_DISTINCT;
    sample_cycles(300);

    @(posedge clk_fabric);
    #1;
    fork
      fabric_reset_pulse(2, 1'b1);
    join_none
    #2;
    // the first transfers after the reset start in the first cycle after its release
    void'(push_op(OP_WRITE, WEIGHT0, 32'h5a5a_0ff0));
    void'(push_op(OP_READ, WEIGHT0));
    op = push_op(OP_READ, WEIGHT0 + 12'h004);
    wait_op(op);
    ahb_check(CTRL);
    fabric_cycles(6);
    wait_state(STOPPED, 400, "freset in RUN");
    ahb_check(STATUS);

    // STATUS read as the first transfer after the reset shows its reset value
    start_run(weights, 17, "freset second start");
    sample_cycles(200);
    @(posedge clk_fabric);
    #1;
    fork
      fabric_reset_pulse(2, 1'b0);
    join_none
    #2;
    op = push_op(OP_READ, STATUS);
    wait_op(op);
    if (op.read_data[1:0] != STOPPED || op.read_data[5])
      report::fail($sformatf("STATUS %08h in the first transfer after a fabric reset, STATE 00 and SRESET_SEEN 0 expected",
                             op.read_data));
    ahb_check(CTRL);
    fabric_cycles(6);
    wait_state(STOPPED, 400, "second freset in RUN");
    traffic_off();

    // length of a weight load, from the CTRL write to the first ready edge
    write_weights(weights);
    write_ctrl(1'b1, 17);
    start = edge_num;
    wait_run_entry(400, "freset calibration");
    load_cycles = entry_edge - start;
    $display("weight load takes %0d clk_sample cycles from the CTRL write", load_cycles);
    stop_run("freset calibration stop");

    cap_mode = CAP_EVERY;
    req_mode = REQ_DISTINCT;
    for (int delay = 0; delay <= load_cycles + 3; delay++) begin
      weights = stimulus::random_weights();
      write_weights(weights);
      write_ctrl(1'b1, 16 + delay % 4);
      #(sample_period * delay + 0.4 * sample_period);
      fabric_reset_pulse(2, 1'b0);
      fabric_cycles(6);
      wait_state(STOPPED, 600, $sformatf("freset %0d cycles into the load", delay));
      sample_cycles(40);
      if (model_run) report::fail($sformatf("RUN after a fabric reset %0d cycles into the load", delay));
      write_weights(stimulus::random_weights());
      write_ctrl(1'b1, 17);
      wait_run_entry(400, "freset sweep restart");
      sample_cycles(60);
      write_ctrl(1'b0, 17);
      wait_state(STOPPED, 400, "freset sweep stop");
    end
    traffic_off();
  endtask

  // Both resets at once from a random traffic state, then a normal restart.
  task automatic test_both();
    power_on();
    both_rounds();
  endtask

  task automatic both_rounds();
    int place;
    for (int round = 0; round < 4; round++) begin
      start_run(stimulus::random_weights(), $urandom_range(14, 19), "both start");
      cap_mode = CAP_EVERY;
      req_mode = ($urandom_range(0, 1) == 0) ? REQ_COLLIDE : REQ_DISTINCT;
      sample_cycles($urandom_range(50, 300));
      place = $urandom_range(0, 3);
      case (place)
        1: begin
          write_ctrl(1'b0, 16);
          wait_state(STOPPED, 400, "both before load");
          write_ctrl(1'b1, 16);
          sample_cycles($urandom_range(0, 25));
        end
        2: begin
          write_ctrl(1'b0, 16);
          sample_cycles($urandom_range(0, 8));
        end
        3: begin
          write_ctrl(1'b0, 16);
          wait_state(STOPPED, 400, "both in stopped");
        end
        default: ;
      endcase
      @(posedge clk_fabric);
      #(1.0 + 0.5 * $urandom_range(0, 40));
      fork
        fabric_reset_pulse(2 + $urandom_range(0, 2), 1'b0);
      join_none
      sample_reset_pulse_now(100.0);
      fabric_cycles(4);
      clear_sreset_seen();
      ahb_check(CTRL);
      for (int i = 0; i < 16; i++) ahb_check(WEIGHT0 + 12'(4*i));
      sample_cycles(40);
      if (model_run) report::fail("RUN after both resets without ENABLE");
      start_run(stimulus::random_weights(), $urandom_range(14, 19), "both restart");
      sample_cycles(300);
      traffic_off();
      stop_run("both stop");
    end
  endtask

  task automatic sample_reset_pulse_now(real length_ns);
    assert_sample_reset();
    #(sample_reset_length(length_ns));
    release_sample_reset();
  endtask

  // RESET SWEEPS
  typedef enum int {RESET_SAMPLE, RESET_FABRIC, RESET_BOTH} reset_kind_t;
  typedef enum int {WINDOW_LOAD, WINDOW_DRAIN} sweep_window_t;

  // The block runs for a few cycles from whatever state its flip-flops and memories start in,
  // then both resets fall together and are released at their minimum lengths. Both pins are
  // raised at time 0 because the simulator resets an asynchronous flip-flop only on a falling
  // edge or at an edge of its own clock, and gated clocks have none.
  task automatic power_on_minimum();
    rst_sample_n = 1'b1;
    rst_fabric_n = 1'b1;
    fabric_cycles(4);
    @(negedge clk_sample);
    #1;
    fork
      fabric_reset_pulse(FABRIC_RESET_CYCLES, 1'b0);
    join_none
    sample_reset_pulse_now(SAMPLE_RESET_MINIMUM);
    fabric_cycles(4);
    clear_sreset_seen();
    ahb_check(CTRL);
    for (int i = 0; i < 16; i++) ahb_check(WEIGHT0 + 12'(4*i));
  endtask

  // Transfers queued at a release start in the next clk_fabric cycle. After a sample reset of
  // minimum length the fabric side has seen the request fall, so a write must not wait.
  task automatic access_after_release(reset_kind_t kind, bit sample_released, string context_text);
    ahb_op status_op;
    ahb_op write_op;
    ahb_op last;
    logic [11:0] address;
    address = WEIGHT0 + 12'(4*$urandom_range(0, 15));
    status_op = push_op(OP_READ, STATUS);
    write_op = push_op(OP_WRITE, address, $urandom);
    void'(push_op(OP_READ, address));
    last = push_op(OP_READ, CTRL);
    wait_op(last);
    if (status_op.read_data[1:0] != STOPPED)
      report::fail($sformatf("%s: STATUS.STATE %b in the first transfer after the release", context_text,
                             status_op.read_data[1:0]));
    if (kind == RESET_SAMPLE && !status_op.read_data[5])
      report::fail($sformatf("%s: SRESET_SEEN is 0 in the first transfer after the sample reset", context_text));
    if (kind == RESET_FABRIC && status_op.read_data[5])
      report::fail($sformatf("%s: SRESET_SEEN is 1 in the first transfer after the fabric reset", context_text));
    if (sample_released && write_op.held_cycles != 0)
      report::fail($sformatf("%s: write in the first cycle after the sample reset held for %0d cycles", context_text,
                             write_op.held_cycles));
  endtask

  bit fabric_side_done = 1'b0;

  task automatic sweep_reset(reset_kind_t kind, string context_text);
    case (kind)
      RESET_SAMPLE: begin
        sample_reset_pulse_now(SAMPLE_RESET_MINIMUM);
        access_after_release(kind, 1'b1, context_text);
      end
      RESET_FABRIC: begin
        fabric_reset_pulse(FABRIC_RESET_CYCLES, 1'b0);
        access_after_release(kind, 1'b0, context_text);
      end
      default: begin
        fabric_side_done = 1'b0;
        fork
          begin
            fabric_reset_pulse(FABRIC_RESET_CYCLES, 1'b0);
            access_after_release(kind, 1'b0, context_text);
            fabric_side_done = 1'b1;
          end
        join_none
        sample_reset_pulse_now(SAMPLE_RESET_MINIMUM);
        wait (fabric_side_done);
        access_after_release(kind, 1'b1, context_text);
      end
    endcase
  endtask

  // One reset at a given clk_sample cycle of a load or a drain, then the checks and a restart.
  task automatic sweep_point(reset_kind_t kind, sweep_window_t window, int delay, output bit run_at_reset,
                             output bit busy_at_reset);
    string context_text;
    logic [31:0] value;
    int pending;
    int rshift;
    context_text = $sformatf("%s reset %0d cycles into the %s", kind.name(), delay, window.name());
    rshift = $urandom_range(14, 19);
    if (window == WINDOW_LOAD) begin
      write_weights(stimulus::random_weights());
      write_ctrl(1'b1, rshift);
    end else begin
      write_ctrl(1'b0, rshift);
    end
    #(sample_period * delay + 0.4 * sample_period);
    pending = 0;
    for (int i = 0; i < LANES; i++) pending += expected[i].size();
    run_at_reset = model_run;
    busy_at_reset = model_run || pending > 0 || last_latch_edge > edge_num;
    sweep_reset(kind, context_text);

    wait_state(STOPPED, 600, context_text);
    sample_cycles(40);
    if (model_run) report::fail($sformatf("%s: RUN without a new ENABLE", context_text));
    if (kind != RESET_FABRIC) begin
      // the sample reset outlasts a fabric reset started with it by two fabric cycles
      while ($realtime - srst_rise_time < 150.0) fabric_cycles(1);
      read_status(value);
      if (!value[5]) report::fail($sformatf("%s: SRESET_SEEN is 0 after the sample reset", context_text));
      clear_sreset_seen();
    end
    ahb_check(CTRL);
    for (int i = 0; i < 16; i++) ahb_check(WEIGHT0 + 12'(4*i));

    start_run(stimulus::random_weights(), rshift, {context_text, ", restart"});
    sample_cycles(30);
    if (window == WINDOW_LOAD) stop_run({context_text, ", stop"});
  endtask

  // Minimum-length resets from random start states, then each reset alone and both together at
  // every clk_sample cycle of a weight load and of a drain.
  task automatic test_resets();
    int load_cycles;
    int drain_cycles;
    int last_delay;
    int points [3];
    int start;
    string trace;
    bit run_at_reset;
    bit busy_at_reset;
    power_on_minimum();
    both_rounds();

    // calibration
    write_weights(stimulus::random_weights());
    write_ctrl(1'b1, 16);
    start = edge_num;
    wait_run_entry(400, "resets calibration");
    load_cycles = entry_edge - start;
    cap_mode = CAP_EVERY;
    req_mode = REQ_DISTINCT;
    sample_cycles(100);
    void'(push_op(OP_WRITE, CTRL, {19'b0, 5'd16, 7'b0, 1'b0}));
    start = edge_num;
    trace_states(STOPPED, 400, trace);
    drain_cycles = edge_num - start;
    $display("weight load %0d cycles, drain %0d cycles to STATUS showing STOPPED", load_cycles, drain_cycles);

    for (int k = 0; k < 3; k++) begin
      reset_kind_t kind;
      kind = reset_kind_t'(k);
      points[k] = 0;
      last_delay = load_cycles + 3;
      for (int delay = 0; delay <= last_delay; delay++) begin
        sweep_point(kind, WINDOW_LOAD, delay, run_at_reset, busy_at_reset);
        points[k]++;
        if (delay == 0 && run_at_reset)
          report::fail($sformatf("%s reset: the load sweep starts after the entry into RUN", kind.name()));
        if (delay == last_delay && !run_at_reset)
          report::fail($sformatf("%s reset: the load sweep ends before the entry into RUN", kind.name()));
      end
      start_run(stimulus::random_weights(), 16, "drain sweep start");
      sample_cycles(60);
      last_delay = drain_cycles + 2;
      for (int delay = 0; delay <= last_delay; delay++) begin
        sweep_point(kind, WINDOW_DRAIN, delay, run_at_reset, busy_at_reset);
        points[k]++;
        if (delay == 0 && !run_at_reset)
          report::fail($sformatf("%s reset: the drain sweep starts after the exit from RUN", kind.name()));
        if (delay == last_delay && busy_at_reset)
          report::fail($sformatf("%s reset: the drain sweep ends with frames or samples in flight", kind.name()));
      end
      traffic_off();
      stop_run("sweep stop");
      cap_mode = CAP_EVERY;
      req_mode = REQ_DISTINCT;
    end
    traffic_off();

    $display("resets at the minimum length: %0d sample alone, %0d fabric alone, %0d together", minimum_sample_alone,
             minimum_fabric_alone, minimum_both);
    if (minimum_sample_alone < points[RESET_SAMPLE] || minimum_fabric_alone < points[RESET_FABRIC] ||
        minimum_both < points[RESET_BOTH] + 1)
      report::fail($sformatf("sweep points %0d, %0d and %0d, but only %0d, %0d and %0d resets at the minimum length",
                             points[RESET_SAMPLE], points[RESET_FABRIC], points[RESET_BOTH], minimum_sample_alone,
                             minimum_fabric_alone, minimum_both));
  endtask

  // MAIN
  bit bench_started = 1'b0;

  initial begin : main
    real phases [6];
    phases = '{3.1, 9.4, 5.0, 10.9, 1.7, 7.6};
    void'($value$plusargs("test=%s", test_name));
    report::test_name = test_name;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", sample_period));
    if ($test$plusargs("test_mode=1")) test_mode = 1'b1;
    if ($test$plusargs("reset_early=1")) reset_early = 1'b1;
    void'($urandom(seed));
    fabric_phase = phases[seed % 6];
    $display("test %s seed %0d clk_sample %0.3f ns clk_fabric %0.1f ns", test_name, seed, sample_period, FABRIC_PERIOD);

    fork
      forever #(sample_period / 2.0) clk_sample = ~clk_sample;
      begin
        #(fabric_phase);
        forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
      end
    join_none

    if (!(test_name inside {"workload", "collide", "rmw", "arith", "ahb", "enable", "sreset", "freset", "both", "resets"})) begin
      report::fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
    bench_started = 1'b1;
  end

  // Each test runs from its own process, which keeps the generated code of each one small.
  initial begin : run_workload
    wait (bench_started);
    if (test_name == "workload") begin test_workload(); finish_bench(); end
  end

  initial begin : run_collide
    wait (bench_started);
    if (test_name == "collide") begin test_collide(); finish_bench(); end
  end

  initial begin : run_rmw
    wait (bench_started);
    if (test_name == "rmw") begin test_rmw(); finish_bench(); end
  end

  initial begin : run_arith
    wait (bench_started);
    if (test_name == "arith") begin test_arith(); finish_bench(); end
  end

  initial begin : run_ahb
    wait (bench_started);
    if (test_name == "ahb") begin test_ahb(); finish_bench(); end
  end

  initial begin : run_enable
    wait (bench_started);
    if (test_name == "enable") begin test_enable(); finish_bench(); end
  end

  initial begin : run_sreset
    wait (bench_started);
    if (test_name == "sreset") begin test_sreset(); finish_bench(); end
  end

  initial begin : run_freset
    wait (bench_started);
    if (test_name == "freset") begin test_freset(); finish_bench(); end
  end

  initial begin : run_both
    wait (bench_started);
    if (test_name == "both") begin test_both(); finish_bench(); end
  end

  initial begin : run_resets
    wait (bench_started);
    if (test_name == "resets") begin test_resets(); finish_bench(); end
  end

  task automatic finish_bench();
    cap_mode = CAP_OFF;
    req_mode = REQ_OFF;
    wait_outputs_drained(200);
    if (ahb_op::queue.size() > 0 || address_op != null || data_op != null) report::fail("AHB transfers left over at the end");
    $display("frames %0d, bundles %0d, samples %0d, entries into RUN %0d", frames_total, bundles_total, samples_total,
             run_entries);
    if (report::errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", report::errors);
    $finish;
  endtask

  // WATCHDOG
  initial begin : watchdog
    #(3.0e6);
    $display("BENCH FAIL (watchdog at %0.1f ns, test %s)", $realtime, test_name);
    $finish;
  end

endmodule
