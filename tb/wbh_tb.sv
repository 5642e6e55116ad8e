`timescale 1ns/1ps

module wbh_tb #(
  parameter int LANES = 32
);

  import wbh_model_pkg::*;

  // run options
  string test_name = "workload";
  int seed = 1;
  real core_period_ns = 0.8333;
  real fab_period_ns = 2.5;
  real fab_offset_ns = 0.377;
  real watchdog_ns = 60000.0;

  // clocks
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.8333;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // the fabric clock starts off the core edges and drifts against them
  initial begin
    if (!$value$plusargs("fab_period_ns=%f", fab_period_ns))
      fab_period_ns = 2.5;
    #(fab_offset_ns);
    forever #(fab_period_ns / 2.0) fab_clk = ~fab_clk;
  end

  // ports
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic orn_valid = 1'b0;
  logic [19:0] orn_row = '0;
  wire orn_ready;
  logic llc_rsp_valid = 1'b0;
  logic [5:0] llc_rsp_id = '0;
  logic llc_rsp_dirty = 1'b0;
  logic [511:0] llc_rsp_data = '0;
  logic [63:0] llc_rsp_ecc = '0;
  wire prb_valid;
  wire [26:0] prb_addr;
  wire [1:0] prb_way;
  wire [5:0] prb_id;
  logic prb_ready = 1'b0;
  wire prb_done_valid;
  wire [5:0] prb_done_id;
  wire prb_done_written;
  logic snp_valid = 1'b0;
  logic [1:0] snp_type = '0;
  logic [26:0] snp_addr = '0;
  logic [3:0] upd_valid = '0;
  logic [43:0] upd_index = '0;
  logic [255:0] upd_word = '0;
  wire wq_valid;
  wire [26:0] wq_addr;
  wire [511:0] wq_data;
  wire [63:0] wq_ecc;
  wire wq_poison;
  logic wq_credit_return = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  // one subordinate on the bus
  assign ahb_hready = ahb_hreadyout;

  // The sign-off bench builds the design as configured, and a netlist of wbh
  // has no parameters, so only the bench's own builds at another lane count
  // pass LANES on.
`ifdef WBH_TB_PASS_LANES
  wbh #(
    .LANES(LANES)
  ) dut (
`else
  wbh dut (
`endif
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .orn_valid(orn_valid),
    .orn_row(orn_row),
    .orn_ready(orn_ready),
    .llc_rsp_valid(llc_rsp_valid),
    .llc_rsp_id(llc_rsp_id),
    .llc_rsp_dirty(llc_rsp_dirty),
    .llc_rsp_data(llc_rsp_data),
    .llc_rsp_ecc(llc_rsp_ecc),
    .prb_valid(prb_valid),
    .prb_addr(prb_addr),
    .prb_way(prb_way),
    .prb_id(prb_id),
    .prb_ready(prb_ready),
    .prb_done_valid(prb_done_valid),
    .prb_done_id(prb_done_id),
    .prb_done_written(prb_done_written),
    .snp_valid(snp_valid),
    .snp_type(snp_type),
    .snp_addr(snp_addr),
    .upd_valid(upd_valid),
    .upd_index(upd_index),
    .upd_word(upd_word),
    .wq_valid(wq_valid),
    .wq_addr(wq_addr),
    .wq_data(wq_data),
    .wq_ecc(wq_ecc),
    .wq_poison(wq_poison),
    .wq_credit_return(wq_credit_return),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  // errors and cases
  longint now = 0;
  int errors = 0;
  int case_errors_at_start = 0;
  string case_name = "";
  string case_lines [$];

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR edge %0d: %s", now, message);
  endfunction

  function automatic void case_begin(string name);
    case_name = name;
    case_errors_at_start = errors;
  endfunction

  function automatic void case_end();
    string line;
    line = $sformatf("CASE %s:%s %s", test_name, case_name, errors == case_errors_at_start ? "PASS" : "FAIL");
    $display("%s", line);
    case_lines.push_back(line);
  endfunction

  function automatic void case_fail_now(string name, string message);
    fail(message);
    $display("CASE %s:%s FAIL", test_name, name);
  endfunction

  // bench random numbers, the same in every simulator
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic void print_figure(string name, real value);
    if (value == real'(longint'(value)))
      $display("FIGURE %s %0d", name, longint'(value));
    else
      $display("FIGURE %s %0.3f", name, value);
  endfunction

  // core-side state of the bench

  bit channel_in_reset = 1'b0;
  bit core_judged = 1'b0;
  longint reset_assert_edge = 0;
  longint reset_release_edge = 0;
  bit walk_active = 1'b1;
  bit walk_done_seen = 1'b0;
  longint walk_done_edge = 0;
  logic [3:0] ready_history = '0;

  // harvests by tracker entry
  typedef struct {
    bit live;
    line_address_t address;
    logic [1:0] way;
    longint probe_edge;
    bit responded;
    longint response_edge;
    bit dirty;
    int unsigned version;
    logic [511:0] sent_data;
    logic [7:0] double_words;
    int single_words;
    int double_count;
    bit expect_poison;
    bit written;
    longint write_edge;
    bit write_poison;
    longint squash_edge;
    bit squash_ambiguous;
  } harvest_t;

  harvest_t harvest [ENTRIES];
  int live_harvests = 0;
  int live_peak = 0;
  int response_ids [$];
  longint response_due [ENTRIES];
  int response_min_latency = 1;
  int response_max_latency = 4;
  bit response_in_order = 1'b0;
  int unsigned latency_override [line_address_t];
  int stale_response_id = -1;

  // last harvest result per line, for the sweeps
  typedef struct {
    bit ended;
    bit dirty;
    bit written;
    bit squashed;
    longint probe_edge;
    longint write_edge;
    longint response_edge;
    int id;
  } outcome_t;

  outcome_t last_outcome [line_address_t];

  // lines whose report the channel reset cut off, by the version handed off
  int unsigned repeat_allowed [line_address_t];
  int repeats_after_reset = 0;

  // snoops: drive edge and content
  typedef struct {
    longint due;
    logic [1:0] kind;
    line_address_t address;
    int change_id;
  } snoop_t;

  snoop_t snoop_queue [$];
  snoop_t snoop_recent [$];
  longint snoop_drive_edge [int];
  int snoop_noise_percent = 0;
  line_address_t noise_addresses [$];

  // LLC changes
  localparam int OP_STORE = 0;
  localparam int OP_INVALIDATE = 1;
  localparam int OP_EVICT = 2;
  localparam int OP_READ = 3;
  localparam int OP_OWN = 4;

  typedef struct {
    longint due;
    int op;
    line_address_t address;
    int id;
    bit snoop_sent;
    logic [1:0] snoop_kind;
  } change_t;

  change_t change_queue [$];
  int next_change_id = 1;
  int snoop_to_change_edges = 2;
  int outstanding_count [line_address_t];
  longint last_probe_seen [line_address_t];
  int store_snoop_kind_percent_invalidate = 0;

  // set-state updates: per slice queue and the presented history
  typedef struct {
    logic [4:0] bank;
    logic [7:0] word;
    logic [63:0] value;
  } update_t;

  update_t update_fifo_0 [$];
  update_t update_fifo_1 [$];
  update_t update_fifo_2 [$];
  update_t update_fifo_3 [$];
  bit update_hold = 1'b0;
  bit update_during_walk = 1'b0;
  bit replay_after_walk = 1'b1;
  int update_gate_percent = 100;
  longint last_update_edge = -100;

  typedef struct {
    longint sample;
    logic [12:0] set_key;
    logic [63:0] value;
    int previous;
  } history_t;

  history_t history [$];
  int history_head [int];
  int bank_busy [BANKS];
  bit count_bank_busy = 1'b0;

  // notifications
  typedef struct {
    row_t row;
    longint handshake;
    int enable;
    bit voided;
    logic [127:0] expected;
    logic [127:0] probed;
    logic [31:0] banks_probed;
    bit conflict;
    longint first_probe;
    bit measure;
  } note_t;

  note_t notes [$];
  localparam int ROW_SLOTS = 16;
  row_t orn_queue [$];
  int conflict_window = 2000;
  int enable_state = 1;

  // write queue
  int wq_capacity = 64;
  int wq_held = 0;
  int wq_owed = 0;
  int wq_debt = 0;
  int wq_drain_percent = 100;
  bit wq_credit_gate = 1'b1;
  int wq_credit_delay = 8;
  longint returns_total = 0;
  longint returns_before_previous = 0;
  longint returns_usable = 0;
  longint handoffs_total = 0;
  longint memory_poisoned_marker = 32'hFFFF_FFFF;

  // prb_ready driver
  int ready_mode = 0;
  int ready_low_left = 0;
  int ready_pulses = 0;

  // state fault hook of the address-and-state macro
  bit state_fault_active = 1'b0;
  int state_fault_slot = -1;
  int state_fault_bit = -1;

  // error injection on returns
  int inject_single_percent = 0;
  int inject_double_percent = 0;
  int stuck_bit = -1;
  bit codes_disturbed = 1'b0;

  // counts kept for the counters
  longint count_rows = 0;
  longint count_probes = 0;
  longint count_lines = 0;
  longint squash_definite = 0;
  longint squash_possible = 0;
  longint drop_definite = 0;
  longint drop_possible = 0;
  longint ecc_corrected_words = 0;
  longint ecc_uncorrectable_words = 0;
  bit poison_unexplained = 1'b0;

  // activity and throughput watches
  longint last_activity_edge = 0;
  longint last_probe_edge = 0;
  longint last_wq_edge = 0;
  longint first_wq_edge_in_watch = 0;
  longint last_wq_edge_in_watch = 0;
  int wq_count_in_watch = 0;
  bit wq_watch = 1'b0;
  int wq_gap_cycles = 0;
  bit wq_gap_watch = 1'b0;
  int credit_floor_seen = 0;
  longint handshake_edges [$];
  bit record_handshakes = 1'b0;
  int probes_while_watch = 0;
  bit record_probe_edges = 1'b0;
  longint probe_edges [$];
  int max_notify_to_probe = 0;
  int measured_notes = 0;
  int excluded_notes = 0;

  // helpers: slice queues

  function automatic void push_update(update_t value);
    case (value.bank[1:0])
      2'd0: update_fifo_0.push_back(value);
      2'd1: update_fifo_1.push_back(value);
      2'd2: update_fifo_2.push_back(value);
      default: update_fifo_3.push_back(value);
    endcase
  endfunction

  function automatic int update_backlog();
    return update_fifo_0.size() + update_fifo_1.size() + update_fifo_2.size() + update_fifo_3.size();
  endfunction

  function automatic void send_set_update(int bank, int word);
    update_t value;
    value.bank = bank[4:0];
    value.word = word[7:0];
    value.value = llc_set_word(bank, word);
    push_update(value);
  endfunction

  // set-state history as the block has been told it

  function automatic logic [63:0] set_value_at(int bank, int word, longint sample);
    int index;
    logic [12:0] key;
    key = {bank[4:0], word[7:0]};
    if (!history_head.exists(int'(key)))
      return '0;
    index = history_head[int'(key)];
    while (index >= 0) begin
      if (history[index].sample <= sample)
        return history[index].value;
      index = history[index].previous;
    end
    return '0;
  endfunction

  // a hit of (row, column) on the way is allowed when the word held it at the
  // handshake or was written with it after the handshake and before the probe
  function automatic bit hit_allowed(row_t row, int column, int way, longint handshake, longint probe_sample,
                                     bit at_handshake_only);
    int bank;
    int word;
    int index;
    logic [12:0] key;
    logic [15:0] field;
    logic [15:0] wanted;
    bank = column >> 2;
    word = word_of_row(row);
    key = {bank[4:0], word[7:0]};
    wanted = {1'b1, 1'b1, row[19:8], column[1:0]};
    if (!history_head.exists(int'(key)))
      return 1'b0;
    index = history_head[int'(key)];
    while (index >= 0) begin
      if (history[index].sample <= probe_sample) begin
        field = history[index].value[16*way +: 16];
        if (history[index].sample <= handshake)
          return field == wanted;
        if (field == wanted && !at_handshake_only && history[index].sample <= handshake + conflict_window)
          return 1'b1;
      end
      index = history[index].previous;
    end
    return 1'b0;
  endfunction

  function automatic logic [3:0] row_bank_hits(logic [63:0] value, row_t row);
    logic [3:0] hits;
    hits = '0;
    for (int way = 0; way < WAYS; way++)
      if (way_hits(value, way, row))
        hits[value[16*way +: 2]] = 1'b1;
    return hits;
  endfunction

  function automatic void record_update(update_t value, longint sample);
    history_t entry;
    logic [12:0] key;
    logic [63:0] old_value;
    key = {value.bank, value.word};
    old_value = set_state[value.bank][value.word];
    entry.sample = sample;
    entry.set_key = key;
    entry.value = value.value;
    entry.previous = history_head.exists(int'(key)) ? history_head[int'(key)] : -1;
    history.push_back(entry);
    history_head[int'(key)] = history.size() - 1;
    set_state[value.bank][value.word] = value.value;
    last_update_edge = sample;
    if (count_bank_busy)
      bank_busy[value.bank]++;
    for (int i = notes.size() - 1; i >= 0; i--) begin
      if (notes[i].handshake + conflict_window < sample)
        break;
      if (notes[i].voided || word_of_row(notes[i].row) != value.word || notes[i].handshake >= sample)
        continue;
      if (notes[i].banks_probed[value.bank])
        continue;
      if (row_bank_hits(old_value, notes[i].row) != row_bank_hits(value.value, notes[i].row))
        notes[i].conflict = 1'b1;
    end
  endfunction

  function automatic void clear_history();
    history.delete();
    history_head.delete();
    clear_set_state();
  endfunction

  // LLC model

  function automatic bit line_outstanding(line_address_t address);
    return outstanding_count.exists(address) && outstanding_count[address] > 0;
  endfunction

  function automatic void queue_change(int op, line_address_t address, longint due);
    change_t change;
    change.due = due;
    change.op = op;
    change.address = address;
    change.id = next_change_id++;
    change.snoop_sent = 1'b0;
    change.snoop_kind = SNOOP_INVALIDATE;
    change_queue.push_back(change);
  endfunction

  function automatic void queue_snoop(logic [1:0] kind, line_address_t address, longint due, int change_id);
    snoop_t snoop;
    snoop.due = due;
    snoop.kind = kind;
    snoop.address = address;
    snoop.change_id = change_id;
    snoop_queue.push_back(snoop);
  endfunction

  // write-back by the LLC or a peer cache; enters the write queue behind the
  // block's earlier hand-offs, so it simply becomes the memory image
  function automatic void llc_write_back(line_address_t address, int unsigned version);
    memory_version[address] = version;
  endfunction

  function automatic int pick_victim(int bank, int word, line_address_t incoming);
    int choice;
    for (int way = 0; way < WAYS; way++)
      if (!llc[bank][word][way].valid)
        return way;
    choice = -1;
    for (int way = 0; way < WAYS; way++)
      if (llc[bank][word][way].tag[13:2] != tag_of(incoming)[13:2]) begin
        if (choice < 0 || (!llc[bank][word][way].dirty && llc[bank][word][choice].dirty))
          choice = way;
      end
    if (choice < 0)
      choice = random_below(WAYS);
    return choice;
  endfunction

  function automatic line_address_t address_of_way(int bank, int word, int way);
    logic [13:0] tag;
    row_t row;
    logic [7:0] fold_bits;
    tag = llc[bank][word][way].tag;
    row[19:8] = tag[13:2];
    fold_bits = row[15:8] ^ {4'b0000, row[19:16]};
    row[7:0] = word[7:0] ^ fold_bits;
    return {row, bank[4:0], tag[1:0]};
  endfunction

  // a change needs a snoop first when the line has a probe out that the LLC
  // has seen since its last snoop for this change
  function automatic bit change_needs_snoop(int index, line_address_t address);
    if (!line_outstanding(address))
      return 1'b0;
    if (!change_queue[index].snoop_sent)
      return 1'b1;
    if (!snoop_drive_edge.exists(change_queue[index].id))
      return 1'b1;
    // a snoop counts from two cycles before the probe on, since the LLC
    // answers such a probe from the state after the change
    return last_probe_seen.exists(address) && last_probe_seen[address] > snoop_drive_edge[change_queue[index].id] + 2;
  endfunction

  // returns 1 when the change was applied or given up, 0 to wait
  function automatic bit apply_change(int index);
    int bank;
    int word;
    int way;
    int victim;
    line_address_t victim_address;
    line_address_t target;
    target = change_queue[index].address;
    bank = bank_of(target);
    word = word_of_row(row_of(target));
    way = llc_find(target);

    if (change_queue[index].snoop_sent && !snoop_drive_edge.exists(change_queue[index].id))
      return 1'b0;
    if (change_queue[index].snoop_sent && now < snoop_drive_edge[change_queue[index].id] + snoop_to_change_edges)
      return 1'b0;

    case (change_queue[index].op)
      OP_STORE: begin
        if (way < 0) begin
          victim = pick_victim(bank, word, target);
          if (llc[bank][word][victim].valid) begin
            victim_address = address_of_way(bank, word, victim);
            if (line_outstanding(victim_address)) begin
              // evict the victim through its own invalidate first
              queue_change(OP_INVALIDATE, victim_address, now);
              change_queue[index].due = now + 1;
              return 1'b0;
            end
            if (llc[bank][word][victim].dirty)
              llc_write_back(victim_address, llc[bank][word][victim].version);
            else
              check_clean_copy(victim_address, llc[bank][word][victim].version);
          end
          llc[bank][word][victim].valid = 1'b1;
          llc[bank][word][victim].dirty = 1'b1;
          llc[bank][word][victim].tag = tag_of(target);
          llc[bank][word][victim].version = next_version(target);
          llc[bank][word][victim].pending = 1'b0;
          llc[bank][word][victim].rewritten = 1'b0;
          send_set_update(bank, word);
          return 1'b1;
        end
        if (change_needs_snoop(index, target)) begin
          change_queue[index].snoop_sent = 1'b1;
          change_queue[index].snoop_kind = chance(store_snoop_kind_percent_invalidate) ? SNOOP_INVALIDATE : SNOOP_READ_FOR_OWNERSHIP;
          if (change_queue[index].snoop_kind == SNOOP_INVALIDATE) begin
            change_queue[index].op = OP_INVALIDATE;
          end
          snoop_drive_edge.delete(change_queue[index].id);
          queue_snoop(change_queue[index].snoop_kind, target, now, change_queue[index].id);
          return 1'b0;
        end
        llc[bank][word][way].version = next_version(target);
        if (llc[bank][word][way].pending)
          llc[bank][word][way].rewritten = 1'b1;
        if (!llc[bank][word][way].dirty) begin
          llc[bank][word][way].dirty = 1'b1;
          send_set_update(bank, word);
        end
        return 1'b1;
      end

      OP_INVALIDATE, OP_EVICT: begin
        if (way < 0)
          return 1'b1;
        if (change_needs_snoop(index, target) || (change_queue[index].op == OP_INVALIDATE && !change_queue[index].snoop_sent)) begin
          change_queue[index].snoop_sent = 1'b1;
          change_queue[index].snoop_kind = SNOOP_INVALIDATE;
          snoop_drive_edge.delete(change_queue[index].id);
          queue_snoop(SNOOP_INVALIDATE, target, now, change_queue[index].id);
          return 1'b0;
        end
        if (llc[bank][word][way].dirty)
          llc_write_back(target, llc[bank][word][way].version);
        else
          check_clean_copy(target, llc[bank][word][way].version);
        llc[bank][word][way] = '{default: 0};
        send_set_update(bank, word);
        return 1'b1;
      end

      OP_OWN: begin
        // a core takes ownership and gives the line back unchanged
        if (way < 0)
          return 1'b1;
        if (!change_queue[index].snoop_sent || change_needs_snoop(index, target)) begin
          change_queue[index].snoop_sent = 1'b1;
          change_queue[index].snoop_kind = SNOOP_READ_FOR_OWNERSHIP;
          snoop_drive_edge.delete(change_queue[index].id);
          queue_snoop(SNOOP_READ_FOR_OWNERSHIP, target, now, change_queue[index].id);
          return 1'b0;
        end
        return 1'b1;
      end

      default: begin
        // demand read: the LLC serves a present line, memory serves the rest
        if (way < 0 && memory_of(target) != newest_of(target))
          fail($sformatf("read of %h from memory gets version %0d, newest %0d", target, memory_of(target), newest_of(target)));
        return 1'b1;
      end
    endcase
  endfunction

  // a clean line leaving the LLC must already be in memory
  function automatic void check_clean_copy(line_address_t address, int unsigned version);
    if (memory_of(address) != version)
      fail($sformatf("clean line %h version %0d leaves the LLC, memory holds %0d", address, version, memory_of(address)));
  endfunction

  function automatic void llc_done(int id, bit written);
    int bank;
    int word;
    int way;
    line_address_t address;
    address = harvest[id].address;
    way = llc_find(address);
    if (way < 0)
      return;
    bank = bank_of(address);
    word = word_of_row(row_of(address));
    if (!llc[bank][word][way].pending || llc[bank][word][way].pending_id != id)
      return;
    llc[bank][word][way].pending = 1'b0;
    if (llc[bank][word][way].rewritten) begin
      llc[bank][word][way].rewritten = 1'b0;
      return;
    end
    if (written) begin
      if (memory_of(address) != llc[bank][word][way].version)
        fail($sformatf("done written=1 for %h but memory holds version %0d, line %0d", address,
                       memory_of(address), llc[bank][word][way].version));
      llc[bank][word][way].dirty = 1'b0;
      send_set_update(bank, word);
    end
  endfunction

  function automatic void llc_replay();
    for (int bank = 0; bank < BANKS; bank++)
      for (int word = 0; word < WORDS; word++)
        if (llc[bank][word][0].valid || llc[bank][word][1].valid || llc[bank][word][2].valid || llc[bank][word][3].valid)
          send_set_update(bank, word);
  endfunction

  // channel reset of the ring stop and the write queue
  function automatic void channel_reset_models();
    // A line handed off in the last cycles before the outputs fell can lose its
    // done report to the reset. The LLC then keeps it dirty, and its next
    // hand-off may repeat the same version.
    for (int id = 0; id < ENTRIES; id++)
      if (harvest[id].live && harvest[id].written && !harvest[id].write_poison)
        repeat_allowed[harvest[id].address] = harvest[id].version;
    for (int id = 0; id < ENTRIES; id++)
      harvest[id].live = 1'b0;
    live_harvests = 0;
    response_ids.delete();
    snoop_queue.delete();
    change_queue.delete();
    update_fifo_0.delete();
    update_fifo_1.delete();
    update_fifo_2.delete();
    update_fifo_3.delete();
    outstanding_count.delete();
    for (int bank = 0; bank < BANKS; bank++)
      for (int word = 0; word < WORDS; word++)
        for (int way = 0; way < WAYS; way++) begin
          llc[bank][word][way].pending = 1'b0;
          llc[bank][word][way].rewritten = 1'b0;
        end
    foreach (notes[i])
      notes[i].voided = 1'b1;
    clear_history();
    wq_held = 0;
    wq_owed = wq_capacity;
    wq_debt = 0;
    returns_total = 0;
    returns_before_previous = 0;
    returns_usable = 0;
    handoffs_total = 0;
    count_rows = 0;
    count_probes = 0;
    count_lines = 0;
    squash_definite = 0;
    squash_possible = 0;
    drop_definite = 0;
    drop_possible = 0;
    ecc_corrected_words = 0;
    ecc_uncorrectable_words = 0;
    enable_state = 1;
    walk_active = 1'b1;
    walk_done_seen = 1'b0;
  endfunction

  function automatic int credits_at_block();
    return int'(returns_usable - handoffs_total);
  endfunction

  function automatic void set_wq_capacity(int capacity);
    int change;
    change = capacity - wq_capacity;
    wq_capacity = capacity;
    if (change > 0) begin
      if (wq_debt >= change)
        wq_debt -= change;
      else begin
        wq_owed += change - wq_debt;
        wq_debt = 0;
      end
    end else begin
      change = -change;
      if (wq_owed >= change)
        wq_owed -= change;
      else begin
        wq_debt += change - wq_owed;
        wq_owed = 0;
      end
    end
  endfunction

  // error injection on one returned line
  function automatic void flip_codeword_bit(inout logic [511:0] data, inout logic [63:0] check, int word, int position);
    if (position < 64)
      data[64*word + position] = ~data[64*word + position];
    else
      check[8*word + position - 64] = ~check[8*word + position - 64];
  endfunction

  function automatic void corrupt_line(int id, inout logic [511:0] data, inout logic [63:0] check);
    logic [511:0] clean_data;
    logic [63:0] clean_check;
    int word;
    int position;
    int second;
    int flips;
    clean_data = data;
    clean_check = check;
    if (chance(inject_double_percent)) begin
      word = random_below(8);
      position = random_below(72);
      second = (position + 1 + random_below(71)) % 72;
      flip_codeword_bit(data, check, word, position);
      flip_codeword_bit(data, check, word, second);
    end else if (chance(inject_single_percent)) begin
      word = random_below(8);
      position = random_below(72);
      flip_codeword_bit(data, check, word, position);
    end
    if (stuck_bit >= 0)
      data[stuck_bit] = 1'b1;
    harvest[id].double_words = '0;
    harvest[id].single_words = 0;
    harvest[id].double_count = 0;
    for (int w = 0; w < 8; w++) begin
      flips = $countones(data[64*w +: 64] ^ clean_data[64*w +: 64]) + $countones(check[8*w +: 8] ^ clean_check[8*w +: 8]);
      if (flips > 0)
        codes_disturbed = 1'b1;
      if (flips == 1)
        harvest[id].single_words++;
      else if (flips >= 2) begin
        harvest[id].double_words[w] = 1'b1;
        harvest[id].double_count++;
      end
    end
    harvest[id].expect_poison = harvest[id].double_count > 0;
  endfunction


  localparam int PLAN_OWN = 5;

  // a snoop placed relative to a row's handshake, with the LLC's change behind it
  bit race_plan_active = 1'b0;
  row_t race_plan_row;
  int race_plan_kind = -1;
  line_address_t race_plan_address;
  longint race_plan_offset = 0;
  longint race_plan_handshake = 0;

  function automatic void plan_snoop(int kind, line_address_t address, longint due);
    change_t change;
    change.due = due;
    change.address = address;
    change.id = next_change_id++;
    change.snoop_sent = 1'b1;
    if (kind == PLAN_OWN) begin
      kind = SNOOP_READ_FOR_OWNERSHIP;
      change.op = OP_OWN;
    end else if (kind == SNOOP_INVALIDATE)
      change.op = OP_INVALIDATE;
    else if (kind == SNOOP_READ_FOR_OWNERSHIP)
      change.op = OP_STORE;
    else
      change.op = OP_READ;
    change.snoop_kind = 2'(kind);
    change_queue.push_back(change);
    queue_snoop(2'(kind), address, due, change.id);
  endfunction

  // observed outputs

  // a queue entry is freed only once its row's last hit has been probed
  function automatic int rows_still_owed();
    int count;
    count = 0;
    foreach (notes[i])
      if (!notes[i].voided && notes[i].enable == 1 && !notes[i].conflict && (notes[i].expected & ~notes[i].probed) != 0)
        count++;
    return count;
  endfunction

  function automatic void observe_handshake();
    note_t note;
    logic [63:0] words [BANKS];
    int word;
    if (enable_state == 1 && rows_still_owed() >= ROW_SLOTS)
      fail($sformatf("notification accepted while %0d queued rows still wait for probes", rows_still_owed()));
    note.row = orn_row;
    note.handshake = now;
    note.enable = enable_state;
    note.voided = 1'b0;
    word = word_of_row(orn_row);
    for (int bank = 0; bank < BANKS; bank++)
      words[bank] = set_state[bank][word];
    note.expected = row_hits(words, orn_row);
    note.probed = '0;
    note.banks_probed = '0;
    note.conflict = 1'b0;
    note.first_probe = 0;
    note.measure = 1'b0;
    notes.push_back(note);
    count_rows++;
    if (record_handshakes)
      handshake_edges.push_back(now);
    if (race_plan_active && orn_row == race_plan_row) begin
      race_plan_handshake = now;
      if (race_plan_kind >= 0)
        plan_snoop(race_plan_kind, race_plan_address, now + race_plan_offset);
    end
    if (orn_queue.size() > 0 && orn_queue[0] == orn_row)
      void'(orn_queue.pop_front());
    else
      fail($sformatf("handshake of row %h that the bench did not offer", orn_row));
    if (walk_active)
      fail("notification accepted before the clearing walk finished");
  endfunction

  function automatic void attribute_probe(line_address_t address, int way);
    row_t row;
    int column;
    int found;
    row = row_of(address);
    column = column_of(address);
    found = -1;
    // A line the row's word held at the handshake first, then one written after
    // it. Notifications whose scan may have missed the line under a later
    // update come after the others, so that an old one of the same row does not
    // take the probe that a newer one is owed.
    for (int pass = 0; pass < 3 && found < 0; pass++)
      for (int i = 0; i < notes.size(); i++) begin
        if (notes[i].handshake + 20000 < now)
          continue;
        if (notes[i].voided || notes[i].enable == 0 || notes[i].row != row || notes[i].handshake >= now - 1)
          continue;
        if (notes[i].probed[column] || (pass == 0 && notes[i].conflict))
          continue;
        if (!hit_allowed(row, column, way, notes[i].handshake, now - 1, pass < 2))
          continue;
        found = i;
        break;
      end
    if (found < 0) begin
      int latest;
      foreach (notes[i])
        if (notes[i].row == row)
          $display("  notification at edge %0d: expected %0d probed %0d conflict %0d voided %0d enable %0d", notes[i].handshake,
                   notes[i].expected[column], notes[i].probed[column], notes[i].conflict, notes[i].voided, notes[i].enable);
      $display("  way %0d of the word now %h", way, set_value_at(column >> 2, word_of_row(row), now)[16*way +: 16]);
      latest = find_note(row);
      fail($sformatf("probe of %h way %0d matches no notified dirty tracked line (last notification of the row at edge %0d%s)",
                     address, way, latest < 0 ? 0 : notes[latest].handshake,
                     latest >= 0 && notes[latest].voided ? ", before a reset" : ""));
      return;
    end
    notes[found].probed[column] = 1'b1;
    notes[found].banks_probed[column >> 2] = 1'b1;
    if (notes[found].first_probe == 0)
      notes[found].first_probe = now;
  endfunction

  function automatic void observe_probe();
    int id;
    id = prb_id;
    if (!ready_history[2])
      fail("probe presented without prb_ready two cycles earlier");
    if (harvest[id].live)
      fail($sformatf("probe id %0d presented while its previous harvest is live", id));
    if (enable_state == 0)
      fail("probe with CTRL.ENABLE = 0");
    if (credits_at_block() + 2 < PROBE_CREDIT_THRESHOLD)
      fail($sformatf("probe with %0d free credits", credits_at_block()));
    attribute_probe(prb_addr, prb_way);
    harvest[id] = '{default: 0};
    harvest[id].live = 1'b1;
    harvest[id].address = prb_addr;
    harvest[id].way = prb_way;
    harvest[id].probe_edge = now;
    live_harvests++;
    if (live_harvests > live_peak)
      live_peak = live_harvests;
    count_probes++;
    last_probe_edge = now;
    if (record_probe_edges)
      probe_edges.push_back(now);
    if (outstanding_count.exists(prb_addr))
      outstanding_count[prb_addr]++;
    else
      outstanding_count[prb_addr] = 1;
    last_probe_seen[prb_addr] = now;
    // snoops driven in the two cycles before the probe may squash or not
    foreach (snoop_recent[i])
      if (snoop_recent[i].address == prb_addr && snoop_squashes(snoop_recent[i].kind) &&
          snoop_recent[i].due >= now - 2)
        harvest[id].squash_ambiguous = 1'b1;
    response_due[id] = now + response_min_latency + random_below(response_max_latency - response_min_latency + 1);
    if (latency_override.exists(prb_addr))
      response_due[id] = now + latency_override[prb_addr];
    response_ids.push_back(id);
  endfunction

  function automatic bit snoop_squashes(logic [1:0] kind);
    return kind == SNOOP_INVALIDATE || (RFO_SQUASHES && kind == SNOOP_READ_FOR_OWNERSHIP);
  endfunction

  function automatic void observe_handoff();
    int id;
    logic [511:0] expected;
    id = -1;
    for (int i = 0; i < ENTRIES; i++)
      if (harvest[i].live && harvest[i].responded && harvest[i].dirty && !harvest[i].written && harvest[i].address == wq_addr)
        id = i;
    handoffs_total++;
    count_lines++;
    last_wq_edge = now;
    if (handoffs_total > returns_usable)
      fail($sformatf("hand-off without a free credit (%0d hand-offs, %0d credits)", handoffs_total, returns_usable));
    wq_held++;
    if (id < 0) begin
      fail($sformatf("hand-off of %h with no returned dirty line waiting", wq_addr));
      return;
    end
    harvest[id].written = 1'b1;
    harvest[id].write_edge = now;
    harvest[id].write_poison = wq_poison;
    if (harvest[id].squash_edge != 0 && harvest[id].squash_edge <= now - 3)
      fail($sformatf("line %h handed off after the snoop of edge %0d squashed it", wq_addr, harvest[id].squash_edge));
    if (wq_poison != harvest[id].expect_poison) begin
      if (wq_poison && state_fault_active)
        poison_unexplained = 1'b1;
      else
        fail($sformatf("wq_poison %0d for %h, expected %0d", wq_poison, wq_addr, harvest[id].expect_poison));
    end
    expected = line_data(wq_addr, harvest[id].version);
    for (int w = 0; w < 8; w++) begin
      if (harvest[id].double_words[w]) begin
        if (wq_data[64*w +: 64] != harvest[id].sent_data[64*w +: 64])
          fail($sformatf("uncorrectable word %0d of %h not passed as read", w, wq_addr));
      end else if (wq_data[64*w +: 64] != expected[64*w +: 64])
        fail($sformatf("wq_data word %0d of %h is %h, expected %h", w, wq_addr, wq_data[64*w +: 64], expected[64*w +: 64]));
      if (wq_ecc[8*w +: 8] != hsiao_check(wq_data[64*w +: 64]))
        fail($sformatf("wq_ecc byte %0d of %h does not match wq_data", w, wq_addr));
    end
    ecc_corrected_words += harvest[id].single_words;
    ecc_uncorrectable_words += harvest[id].double_count;
    if (wq_poison)
      memory_version[wq_addr] = memory_poisoned_marker;
    else begin
      if (memory_writes_from_block.exists(wq_addr) && memory_writes_from_block[wq_addr] == harvest[id].version &&
          memory_of(wq_addr) == harvest[id].version) begin
        if (repeat_allowed.exists(wq_addr) && repeat_allowed[wq_addr] == harvest[id].version)
          repeats_after_reset++;
        else
          fail($sformatf("line %h version %0d written twice", wq_addr, harvest[id].version));
      end
      repeat_allowed.delete(wq_addr);
      memory_version[wq_addr] = harvest[id].version;
      memory_writes_from_block[wq_addr] = harvest[id].version;
    end
    if (wq_watch) begin
      if (wq_count_in_watch == 0)
        first_wq_edge_in_watch = now;
      last_wq_edge_in_watch = now;
      wq_count_in_watch++;
    end
  endfunction

  function automatic void observe_done();
    int id;
    bit expected_written;
    outcome_t outcome;
    id = prb_done_id;
    if (!harvest[id].live) begin
      fail($sformatf("done report for id %0d with no live harvest", id));
      return;
    end
    if (!harvest[id].responded || harvest[id].response_edge >= now - 1)
      fail($sformatf("done report for id %0d before its line return", id));
    expected_written = harvest[id].written && !harvest[id].write_poison;
    if (prb_done_written != expected_written)
      fail($sformatf("done id %0d written=%0d, expected %0d", id, prb_done_written, expected_written));
    if (harvest[id].dirty && !harvest[id].written) begin
      if (harvest[id].squash_edge != 0)
        squash_definite++;
      else if (harvest[id].squash_ambiguous)
        squash_possible++;
      else
        fail($sformatf("harvest %0d of %h dropped with no squashing snoop", id, harvest[id].address));
    end
    if (!harvest[id].dirty) begin
      if (harvest[id].squash_edge != 0 || harvest[id].squash_ambiguous) begin
        squash_possible++;
        drop_possible++;
      end else
        drop_definite++;
    end
    outcome.ended = 1'b1;
    outcome.dirty = harvest[id].dirty;
    outcome.written = prb_done_written;
    outcome.squashed = harvest[id].dirty && !harvest[id].written;
    outcome.probe_edge = harvest[id].probe_edge;
    outcome.write_edge = harvest[id].write_edge;
    outcome.response_edge = harvest[id].response_edge;
    outcome.id = id;
    last_outcome[harvest[id].address] = outcome;
    llc_done(id, prb_done_written);
    harvest[id].live = 1'b0;
    live_harvests--;
    if (outstanding_count.exists(harvest[id].address))
      outstanding_count[harvest[id].address]--;
  endfunction

  // drivers

  logic next_rsp_valid;
  logic [5:0] next_rsp_id;
  logic next_rsp_dirty;
  logic [511:0] next_rsp_data;
  logic [63:0] next_rsp_ecc;
  logic next_snp_valid;
  logic [1:0] next_snp_type;
  logic [26:0] next_snp_addr;
  logic [3:0] next_upd_valid;
  logic [43:0] next_upd_index;
  logic [255:0] next_upd_word;
  logic next_credit;
  logic next_ready;
  logic next_orn_valid;
  logic [19:0] next_orn_row;

  function automatic void drive_response();
    int chosen;
    int due_count;
    int pick;
    int id;
    int way;
    int bank;
    int word;
    logic [511:0] data;
    logic [63:0] check;
    next_rsp_valid = 1'b0;
    next_rsp_id = '0;
    next_rsp_dirty = 1'b0;
    next_rsp_data = {16{random32()}};
    next_rsp_ecc = {random32(), random32()};
    if (stale_response_id >= 0) begin
      next_rsp_valid = 1'b1;
      next_rsp_id = stale_response_id[5:0];
      next_rsp_dirty = 1'b1;
      drop_definite++;
      stale_response_id = -1;
      return;
    end
    due_count = 0;
    foreach (response_ids[i])
      if (response_due[response_ids[i]] <= now)
        due_count++;
    if (due_count == 0)
      return;
    pick = response_in_order ? 0 : random_below(due_count);
    chosen = -1;
    foreach (response_ids[i])
      if (response_due[response_ids[i]] <= now) begin
        if (pick == 0) begin
          chosen = i;
          break;
        end
        pick--;
      end
    id = response_ids[chosen];
    response_ids.delete(chosen);
    way = llc_find(harvest[id].address);
    bank = bank_of(harvest[id].address);
    word = word_of_row(row_of(harvest[id].address));
    harvest[id].responded = 1'b1;
    harvest[id].response_edge = now;
    next_rsp_valid = 1'b1;
    next_rsp_id = id[5:0];
    if (way >= 0 && llc[bank][word][way].dirty && !llc[bank][word][way].pending) begin
      llc[bank][word][way].pending = 1'b1;
      llc[bank][word][way].pending_id = id;
      harvest[id].dirty = 1'b1;
      harvest[id].version = llc[bank][word][way].version;
      data = line_data(harvest[id].address, harvest[id].version);
      check = line_check(data);
      corrupt_line(id, data, check);
      harvest[id].sent_data = data;
      next_rsp_dirty = 1'b1;
      next_rsp_data = data;
      next_rsp_ecc = check;
    end
  endfunction

  function automatic void drive_snoop();
    int chosen;
    next_snp_valid = 1'b0;
    next_snp_type = '0;
    next_snp_addr = '0;
    chosen = -1;
    foreach (snoop_queue[i])
      if (snoop_queue[i].due <= now) begin
        chosen = i;
        break;
      end
    if (chosen < 0 && snoop_noise_percent > 0 && noise_addresses.size() > 0 && chance(snoop_noise_percent)) begin
      // read-shared and reserved snoops never squash
      queue_snoop(chance(50) ? SNOOP_READ_SHARED : SNOOP_RESERVED, noise_addresses[random_below(noise_addresses.size())], now, 0);
      chosen = snoop_queue.size() - 1;
    end
    if (chosen < 0)
      return;
    next_snp_valid = 1'b1;
    next_snp_type = snoop_queue[chosen].kind;
    next_snp_addr = snoop_queue[chosen].address;
    if (snoop_queue[chosen].change_id != 0)
      snoop_drive_edge[snoop_queue[chosen].change_id] = now;
    if (snoop_squashes(snoop_queue[chosen].kind))
      for (int id = 0; id < ENTRIES; id++)
        if (harvest[id].live && harvest[id].address == snoop_queue[chosen].address && !harvest[id].written &&
            harvest[id].squash_edge == 0)
          harvest[id].squash_edge = now;
    begin
      snoop_t recent;
      recent = snoop_queue[chosen];
      recent.due = now;
      snoop_recent.push_back(recent);
    end
    while (snoop_recent.size() > 0 && snoop_recent[0].due < now - 4)
      void'(snoop_recent.pop_front());
    snoop_queue.delete(chosen);
  endfunction

  function automatic int fifo_size(int slice);
    case (slice)
      0: return update_fifo_0.size();
      1: return update_fifo_1.size();
      2: return update_fifo_2.size();
      default: return update_fifo_3.size();
    endcase
  endfunction

  function automatic update_t pop_update(int slice);
    case (slice)
      0: return update_fifo_0.pop_front();
      1: return update_fifo_1.pop_front();
      2: return update_fifo_2.pop_front();
      default: return update_fifo_3.pop_front();
    endcase
  endfunction

  function automatic void drive_slice(int slice);
    update_t value;
    if (fifo_size(slice) == 0 || update_hold || !chance(update_gate_percent))
      return;
    value = pop_update(slice);
    next_upd_valid[slice] = 1'b1;
    next_upd_index[11*slice +: 11] = {value.bank[4:2], value.word};
    next_upd_word[64*slice +: 64] = value.value;
    // updates during the clearing walk are dropped by the block
    if (!walk_active)
      record_update(value, now + 1);
  endfunction

  function automatic void drive_updates();
    next_upd_valid = '0;
    next_upd_index = {11{4'h0}};
    next_upd_word = '0;
    if (walk_active && !update_during_walk)
      return;
    drive_slice(0);
    drive_slice(1);
    drive_slice(2);
    drive_slice(3);
  endfunction

  function automatic void drive_credits();
    next_credit = 1'b0;
    if (wq_held > 0 && chance(wq_drain_percent)) begin
      wq_held--;
      if (wq_debt > 0)
        wq_debt--;
      else
        wq_owed++;
    end
    if (wq_owed > 0 && wq_credit_gate && now >= reset_release_edge + wq_credit_delay) begin
      next_credit = 1'b1;
      wq_owed--;
      returns_total++;
    end
  endfunction

  function automatic void drive_ready();
    case (ready_mode)
      0: next_ready = 1'b1;
      1: begin
        if (ready_low_left > 0) begin
          ready_low_left--;
          next_ready = 1'b0;
        end else if (chance(6)) begin
          ready_low_left = random_below(8);
          next_ready = 1'b0;
        end else
          next_ready = 1'b1;
      end
      3: begin
        next_ready = ready_pulses > 0;
        if (ready_pulses > 0)
          ready_pulses--;
      end
      default: next_ready = 1'b0;
    endcase
  endfunction

  function automatic void run_changes();
    int index;
    index = 0;
    while (index < change_queue.size()) begin
      if (change_queue[index].due <= now) begin
        if (apply_change(index)) begin
          change_queue.delete(index);
          continue;
        end
      end
      index++;
    end
  endfunction

  // outputs seen at this edge
  function automatic void observe_outputs();
    if (orn_ready === 1'b1 && walk_active) begin
      walk_active = 1'b0;
      walk_done_seen = 1'b1;
      walk_done_edge = now;
      if (replay_after_walk)
        llc_replay();
    end
    if (orn_valid && orn_ready === 1'b1)
      observe_handshake();
    if (prb_valid === 1'b1)
      observe_probe();
    if (wq_valid === 1'b1)
      observe_handoff();
    if (prb_done_valid === 1'b1)
      observe_done();
    if (prb_valid === 1'b1 || wq_valid === 1'b1 || prb_done_valid === 1'b1)
      last_activity_edge = now;
    if (wq_gap_watch && wq_valid !== 1'b1 && credits_at_block() >= 2)
      wq_gap_cycles++;
  endfunction

  // core edge: observe, then run the LLC and write queue, then drive
  always @(posedge core_clk) begin : core_side
    now = now + 1;
    ready_history = {ready_history[2:0], prb_ready};
    returns_usable = returns_before_previous;
    returns_before_previous = returns_total;

    if (!core_rst_n) begin
      if (!channel_in_reset) begin
        channel_in_reset = 1'b1;
        reset_assert_edge = now;
        if (core_judged)
          $display("channel reset at edge %0d", now);
      end

      // The pin is sampled at the first edge and the early stage loads at the
      // next, so the outputs are cleared at reset_assert_edge + 2. Until then
      // the block still presents transfers, which the ring stop and the write
      // queue take as in normal operation, and only then are their models reset.
      if (now <= reset_assert_edge + 2) begin
        if (core_judged)
          observe_outputs();
        if (now == reset_assert_edge + 2)
          channel_reset_models();
      end else begin
        core_judged = 1'b1;
        if ($isunknown({orn_ready, prb_valid, prb_done_valid, wq_valid}))
          fail($sformatf("ready or valid output unknown in core reset (orn_ready prb_valid prb_done_valid wq_valid = %b)",
                         {orn_ready, prb_valid, prb_done_valid, wq_valid}));
        else if (orn_ready || prb_valid || prb_done_valid || wq_valid)
          fail("ready or valid output high in core reset");
      end
      next_rsp_valid = 1'b0;
      next_snp_valid = 1'b0;
      next_upd_valid = '0;
      next_credit = 1'b0;
      next_ready = 1'b0;
      next_orn_valid = orn_queue.size() > 0;
      next_orn_row = orn_queue.size() > 0 ? orn_queue[0] : '0;
    end else begin
      if (channel_in_reset) begin
        channel_in_reset = 1'b0;
        reset_release_edge = now;
      end

      if (core_judged) begin
        if ($isunknown({orn_ready, prb_valid, prb_done_valid, wq_valid}))
          fail($sformatf("ready or valid output unknown after reset (orn_ready prb_valid prb_done_valid wq_valid = %b)",
                         {orn_ready, prb_valid, prb_done_valid, wq_valid}));
        if (prb_valid && $isunknown({prb_addr, prb_way, prb_id}))
          fail("probe fields unknown");
        if (prb_done_valid && $isunknown({prb_done_id, prb_done_written}))
          fail("done fields unknown");
        if (wq_valid && $isunknown({wq_addr, wq_data, wq_ecc, wq_poison}))
          fail("write-queue fields unknown");
        observe_outputs();
      end

      run_changes();
      drive_response();
      drive_snoop();
      drive_updates();
      drive_credits();
      drive_ready();
      next_orn_valid = orn_queue.size() > 0;
      next_orn_row = orn_queue.size() > 0 ? orn_queue[0] : '0;
    end

    llc_rsp_valid <= next_rsp_valid;
    llc_rsp_id <= next_rsp_id;
    llc_rsp_dirty <= next_rsp_dirty;
    llc_rsp_data <= next_rsp_data;
    llc_rsp_ecc <= next_rsp_ecc;
    snp_valid <= next_snp_valid;
    snp_type <= next_snp_type;
    snp_addr <= next_snp_addr;
    upd_valid <= next_upd_valid;
    upd_index <= next_upd_index;
    upd_word <= next_upd_word;
    wq_credit_return <= next_credit;
    prb_ready <= next_ready;
    orn_valid <= next_orn_valid;
    orn_row <= next_orn_row;
  end

  // AHB-Lite manager on the fabric clock, pipelined, sharing the fabric reset

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CLEAR = 12'h00C;
  localparam logic [11:0] REG_ROWS = 12'h010;
  localparam logic [11:0] REG_PROBES = 12'h014;
  localparam logic [11:0] REG_LINES = 12'h018;
  localparam logic [11:0] REG_SQUASHES = 12'h01C;
  localparam logic [11:0] REG_DROPS = 12'h020;
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h024;
  localparam logic [11:0] REG_ECC_UNCORRECTABLE = 12'h028;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    int ticket;
    bit unselected;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  bit ahb_finished [int];
  bit ahb_aborted [int];
  logic [31:0] ahb_result [int];
  longint ahb_start_edge [int];
  longint ahb_end_edge [int];
  longint ahb_end_core_edge [int];
  int ahb_next_ticket = 1;
  bit address_busy = 1'b0;
  bit data_busy = 1'b0;
  ahb_request_t address_request;
  ahb_request_t data_request;
  longint fab_now = 0;
  bit fab_in_reset = 1'b1;
  bit fab_judged = 1'b0;
  longint fab_assert_edge = 0;
  longint fab_release_edge = 0;

  function automatic int ahb_issue(bit write, logic [11:0] address, logic [31:0] data);
    ahb_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.ticket = ahb_next_ticket++;
    request.unselected = 1'b0;
    ahb_finished[request.ticket] = 1'b0;
    ahb_aborted[request.ticket] = 1'b0;
    ahb_queue.push_back(request);
    if (write && address == REG_CTRL)
      enable_state = 2;
    return request.ticket;
  endfunction

  function automatic void ahb_complete(ahb_request_t request, bit aborted);
    ahb_finished[request.ticket] = 1'b1;
    ahb_aborted[request.ticket] = aborted;
    ahb_end_edge[request.ticket] = fab_now;
    ahb_end_core_edge[request.ticket] = now;
    if (!aborted && !request.write)
      ahb_result[request.ticket] = ahb_hrdata;
    if (request.write && request.address == REG_CTRL && !request.unselected)
      enable_state = aborted ? 2 : int'(request.data[0]);
  endfunction

  always @(posedge fab_clk) begin : fabric_side
    fab_now = fab_now + 1;
    if (!fab_rst_n) begin
      if (!fab_in_reset) begin
        fab_in_reset = 1'b1;
        fab_assert_edge = fab_now;
      end
      if (fab_now >= fab_assert_edge + 5) begin
        fab_judged = 1'b1;
        if (ahb_hreadyout !== 1'b1)
          fail("ahb_hreadyout not 1 in fabric reset");
      end
      if (address_busy)
        ahb_complete(address_request, 1'b1);
      if (data_busy)
        ahb_complete(data_request, 1'b1);
      address_busy = 1'b0;
      data_busy = 1'b0;
    end else begin
      if (fab_in_reset) begin
        fab_in_reset = 1'b0;
        fab_release_edge = fab_now;
      end
      if (fab_judged) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp}))
          fail("AHB response unknown");
        else if (ahb_hresp !== 1'b0)
          fail("ahb_hresp not OKAY");
      end
      if (ahb_hready === 1'b1) begin
        if (data_busy) begin
          if (!data_request.write && $isunknown(ahb_hrdata))
            fail($sformatf("read data of %h unknown", data_request.address));
          ahb_complete(data_request, 1'b0);
        end
        data_busy = address_busy;
        data_request = address_request;
        address_busy = 1'b0;
      end
      if (!address_busy && ahb_queue.size() > 0) begin
        address_request = ahb_queue.pop_front();
        address_busy = 1'b1;
        ahb_start_edge[address_request.ticket] = fab_now;
      end
    end

    ahb_hsel <= address_busy && !address_request.unselected;
    ahb_htrans <= address_busy ? 2'b10 : 2'b00;
    ahb_haddr <= address_busy ? address_request.address : 12'h000;
    ahb_hwrite <= address_busy && address_request.write;
    ahb_hsize <= 3'd2;
    ahb_hwdata <= data_busy ? data_request.data : 32'h0;
  end

  task automatic ahb_wait(int ticket, output logic [31:0] result, output bit aborted);
    int waited;
    waited = 0;
    while (!ahb_finished[ticket]) begin
      @(posedge fab_clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("AHB transfer %0d never completed", ticket));
        aborted = 1'b1;
        result = '0;
        return;
      end
    end
    aborted = ahb_aborted[ticket];
    result = ahb_result.exists(ticket) ? ahb_result[ticket] : 32'h0;
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] result);
    bit aborted;
    ahb_wait(ahb_issue(1'b0, address, 32'h0), result, aborted);
    if (aborted)
      fail($sformatf("read of %h aborted", address));
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit aborted;
    ahb_wait(ahb_issue(1'b1, address, data), unused, aborted);
    if (aborted)
      fail($sformatf("write of %h aborted", address));
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", what, value, expected));
  endtask

  // test helpers

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic fab_cycles(int count);
    repeat (count) @(negedge fab_clk);
  endtask

  function automatic row_t row_for_word(int word, logic [11:0] upper);
    row_t row;
    logic [7:0] fold_bits;
    row[19:8] = upper;
    fold_bits = row[15:8] ^ {4'b0000, row[19:16]};
    row[7:0] = word[7:0] ^ fold_bits;
    return row;
  endfunction

  int fresh_row_count = 0;

  // rows of the tests use words 128 to 255; words below 128 carry background lines
  function automatic row_t fresh_row();
    fresh_row_count++;
    return row_for_word(128 + (fresh_row_count % 128), 12'h400 + 12'(fresh_row_count));
  endfunction

  function automatic void make_dirty(row_t row, logic [127:0] columns);
    for (int column = 0; column < COLUMNS; column++)
      if (columns[column])
        queue_change(OP_STORE, {row, 7'(column)}, now + 1);
  endfunction

  // every line of the row; the LLC fills the ways of a set in store order
  function automatic void make_row_dirty_in_order(row_t row, bit reversed);
    for (int bank = 0; bank < BANKS; bank++)
      for (int i = 0; i < 4; i++)
        queue_change(OP_STORE, {row, 7'(4 * bank + (reversed ? 3 - i : i))}, now + 1);
  endfunction

  function automatic logic [127:0] random_columns(int count);
    logic [127:0] columns;
    columns = '0;
    while ($countones(columns) < count)
      columns[random_below(COLUMNS)] = 1'b1;
    return columns;
  endfunction

  function automatic void notify(row_t row);
    orn_queue.push_back(row);
  endfunction

  function automatic int find_note(row_t row);
    for (int i = notes.size() - 1; i >= 0; i--)
      if (notes[i].row == row)
        return i;
    return -1;
  endfunction

  function automatic bit models_idle();
    return live_harvests == 0 && response_ids.size() == 0 && change_queue.size() == 0 &&
           snoop_queue.size() == 0 && update_backlog() == 0 && orn_queue.size() == 0;
  endfunction

  function automatic int incomplete_notes();
    int count;
    count = 0;
    foreach (notes[i])
      if (!notes[i].voided && notes[i].enable == 1 && !notes[i].conflict && (notes[i].expected & ~notes[i].probed) != 0)
        count++;
    return count;
  endfunction

  task automatic settle();
    int waited;
    waited = 0;
    while (change_queue.size() > 0 || snoop_queue.size() > 0 || update_backlog() > 0) begin
      core_cycles(1);
      waited++;
      if (waited > 5000) begin
        fail("LLC changes never settled");
        return;
      end
    end
    core_cycles(4);
  endtask

  task automatic wait_quiet(int limit = 20000);
    int waited;
    int saved_ready;
    saved_ready = ready_mode;
    ready_mode = 0;
    wq_credit_gate = 1'b1;
    wq_drain_percent = 100;
    waited = 0;
    while (!(models_idle() && now - last_activity_edge >= 80 && wq_held == 0 && incomplete_notes() == 0)) begin
      core_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no quiet state: %0d live harvests, %0d returns due, %0d rows offered, %0d changes, %0d rows not fully probed",
                       live_harvests, response_ids.size(), orn_queue.size(), change_queue.size(), incomplete_notes()));
        return;
      end
    end
    ready_mode = saved_ready;
  endtask

  task automatic wait_walk();
    int waited;
    longint walk_cycles;
    waited = 0;
    while (!walk_done_seen) begin
      core_cycles(1);
      waited++;
      if (waited > 2000) begin
        fail("orn_ready never rose after reset");
        return;
      end
    end

    // The main reset stage falls two edges after the pin is sampled high, and
    // the walk clears one word per cycle from there. orn_ready is loaded one
    // edge after the last word, so it is first sampled high two edges later.
    walk_cycles = walk_done_edge - (reset_release_edge + 2) - 2;
    if (walk_cycles != WORDS)
      fail($sformatf("orn_ready rose after a clearing walk of %0d cycles from the main reset stage, expected %0d",
                     walk_cycles, WORDS));
  endtask

  // A row with no hit leaves no trace at the ports, so the rows are known to
  // be scanned only once STATUS shows none queued. The count includes a row
  // two edges after its handshake.
  task automatic wait_rows_freed();
    logic [31:0] value;
    int reads;
    while (orn_queue.size() > 0)
      core_cycles(1);
    core_cycles(4);
    reads = 0;
    do begin
      ahb_read(REG_STATUS, value);
      reads++;
      if (reads > 200) begin
        fail($sformatf("STATUS still shows %0d rows queued", value[12:8]));
        return;
      end
    end while (value[12:8] != 0);
  endtask

  task automatic wait_credits(int count);
    int waited;
    waited = 0;
    while (credits_at_block() != count || wq_owed != 0) begin
      core_cycles(1);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("credits at the block never reached %0d", count));
        return;
      end
    end
    core_cycles(3);
  endtask

  // credits already at the block leave only by hand-offs, so a filler row spends them
  task automatic lower_credits(int count);
    int surplus;
    row_t filler;
    set_wq_capacity(count);
    surplus = credits_at_block() - count;
    while (surplus > 0) begin
      filler = fresh_row();
      make_dirty(filler, random_columns(surplus > COLUMNS ? COLUMNS : surplus));
      settle();
      notify(filler);
      wait_quiet();
      surplus = credits_at_block() - count;
    end
    wait_credits(count);
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    fork
      core_cycles(20);
      fab_cycles(9);
    join
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_walk();
    wait_credits(wq_capacity);
  endtask

  // channel reset at its minimum length unless told otherwise
  task automatic channel_reset(int length = 16);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(length);
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset(int length = 8);
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    fab_cycles(length);
    fab_rst_n = 1'b1;
  endtask

  // background traffic on a set of hot rows
  row_t hot_rows [$];
  bit traffic_on = 1'b0;
  int traffic_store_percent = 40;
  int traffic_invalidate_percent = 3;
  int traffic_evict_percent = 2;
  int traffic_read_percent = 2;
  int traffic_notify_percent = 6;
  int traffic_noise_update_percent = 0;

  function automatic line_address_t hot_line();
    return {hot_rows[random_below(hot_rows.size())], 7'(random_below(COLUMNS))};
  endfunction

  function automatic void choose_hot_rows(int count);
    hot_rows.delete();
    noise_addresses.delete();
    for (int i = 0; i < count; i++)
      hot_rows.push_back(fresh_row());
    for (int i = 0; i < 64; i++)
      noise_addresses.push_back(hot_line());
  endfunction

  // background lines live in words 0 to 127, away from every notified row
  function automatic line_address_t noise_line(int slice);
    row_t row;
    logic [4:0] bank;
    row = row_for_word(random_below(128), 12'hC00 + 12'(random_below(6)));
    bank = {3'(random_below(8)), slice[1:0]};
    return {row, bank, 2'(random_below(4))};
  endfunction

  task automatic traffic(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      if (channel_in_reset)
        continue;
      if (chance(traffic_store_percent))
        queue_change(OP_STORE, hot_line(), now + 1);
      if (chance(traffic_invalidate_percent))
        queue_change(OP_INVALIDATE, hot_line(), now + 1);
      if (chance(traffic_evict_percent))
        queue_change(OP_EVICT, hot_line(), now + 1);
      if (chance(traffic_read_percent))
        queue_change(OP_READ, hot_line(), now + 1);
      if (chance(traffic_notify_percent) && orn_queue.size() < 4)
        notify(hot_rows[random_below(hot_rows.size())]);
      for (int slice = 0; slice < 4; slice++)
        if (chance(traffic_noise_update_percent))
          queue_change(chance(60) ? OP_STORE : OP_EVICT, noise_line(slice), now + 1);
    end
  endtask

  bit background_traffic_done = 1'b0;

  // background register reads
  bit poll_on = 1'b0;

  task automatic poll_status();
    logic [31:0] value;
    bit aborted;
    while (poll_on) begin
      fab_cycles(20 + random_below(20));
      if (fab_in_reset || !poll_on)
        continue;
      ahb_wait(ahb_issue(1'b0, REG_STATUS, 32'h0), value, aborted);
      if (!aborted && (value[12:8] > 16 || value[19:13] > 64 || value[31:21] != 0))
        fail($sformatf("STATUS %h out of range", value));
    end
  endtask

  // end-of-run checks

  function automatic void check_notes();
    int missing;
    int checked;
    checked = 0;
    foreach (notes[i]) begin
      if (notes[i].voided || notes[i].enable != 1 || notes[i].conflict)
        continue;
      checked++;
      if ((notes[i].expected & ~notes[i].probed) != 0) begin
        missing++;
        fail($sformatf("row %h notified at edge %0d: %0d of %0d dirty lines probed, columns %h missing", notes[i].row,
                       notes[i].handshake, $countones(notes[i].probed & notes[i].expected),
                       $countones(notes[i].expected), notes[i].expected & ~notes[i].probed));
      end
    end
    $display("notifications checked for completeness: %0d of %0d", checked, notes.size());
  endfunction

  function automatic void check_memory();
    int way;
    int bank;
    int word;
    int checked;
    checked = 0;
    foreach (newest_version[address]) begin
      way = llc_find(address);
      if (way >= 0) begin
        bank = bank_of(address);
        word = word_of_row(row_of(address));
        if (llc[bank][word][way].dirty)
          continue;
        checked++;
        if (memory_of(address) != llc[bank][word][way].version)
          fail($sformatf("clean line %h version %0d, memory holds %0d", address, llc[bank][word][way].version, memory_of(address)));
      end else begin
        checked++;
        if (memory_of(address) != newest_of(address))
          fail($sformatf("line %h ends in memory at version %0d, newest write %0d", address, memory_of(address), newest_of(address)));
      end
    end
    $display("lines checked against the memory image: %0d", checked);
  endfunction

  task automatic check_counters(bit exact_ecc);
    logic [31:0] value;
    ahb_expect(REG_ROWS, 32'(count_rows), "ROWS");
    ahb_expect(REG_PROBES, 32'(count_probes), "PROBES");
    ahb_expect(REG_LINES, 32'(count_lines), "LINES");
    ahb_read(REG_SQUASHES, value);
    if (value < squash_definite || value > squash_definite + squash_possible)
      fail($sformatf("SQUASHES %0d, expected %0d to %0d", value, squash_definite, squash_definite + squash_possible));
    ahb_read(REG_DROPS, value);
    if (value < drop_definite || value > drop_definite + drop_possible)
      fail($sformatf("DROPS %0d, expected %0d to %0d", value, drop_definite, drop_definite + drop_possible));
    // with no error sent every check must pass, also for lines read back from the buffer
    if (exact_ecc || !(codes_disturbed || state_fault_active)) begin
      ahb_expect(REG_ECC_CORRECTED, 32'(ecc_corrected_words), "ECC_CORRECTED");
      ahb_expect(REG_ECC_UNCORRECTABLE, 32'(ecc_uncorrectable_words), "ECC_UNCORRECTABLE");
    end
    ahb_read(REG_STATUS, value);
    if (value[7:0] != 8'(credits_at_block()) || value[12:8] != 0 || value[19:13] != 0 || !value[20])
      fail($sformatf("STATUS %h when idle, expected %0d credits, no rows or entries, walk done", value, credits_at_block()));
  endtask

  task automatic final_checks(bit counters = 1'b1, bit exact_ecc = 1'b0);
    case_begin("scoreboard");
    wait_quiet();
    check_notes();
    check_memory();
    if (counters)
      check_counters(exact_ecc);
    case_end();
  endtask

  // workload: throughput figures, then sustained traffic for power

  task automatic test_workload();
    logic [31:0] value;
    int lanes;
    real interval;
    real per_line;
    row_t row;
    int first;
    int last;

    case_begin("id_register");
    ahb_read(REG_ID, value);
    if (value[31:8] != 24'h574801)
      fail($sformatf("ID reads %h", value));
    lanes = value[7:0];
    print_figure("scan_lanes", lanes);
    if (lanes != LANES)
      fail($sformatf("ID gives %0d lanes, the block is built with %0d", lanes, LANES));
    case_end();

    // rows with no dirty line, offered back to back
    case_begin("row_scan_rate");
    record_handshakes = 1'b1;
    handshake_edges.delete();
    for (int i = 0; i < 240; i++)
      notify(fresh_row());
    while (orn_queue.size() > 0)
      core_cycles(1);
    record_handshakes = 1'b0;
    first = 40;
    last = handshake_edges.size() - 1;
    interval = real'(handshake_edges[last] - handshake_edges[first]) / real'(last - first);
    print_figure("row_scan_cycles", interval);
    if (interval * real'(LANES) / 32.0 > 1.0)
      fail($sformatf("row scan interval %0.3f cycles at %0d lanes", interval, LANES));
    wait_quiet();
    case_end();

    // one fully dirty row with credits and prb_ready always there
    case_begin("harvest_rate");
    row = fresh_row();
    make_dirty(row, '1);
    settle();
    response_in_order = 1'b1;
    response_min_latency = 4;
    response_max_latency = 4;
    wq_watch = 1'b1;
    wq_count_in_watch = 0;
    notify(row);
    wait_quiet();
    wq_watch = 1'b0;
    if (wq_count_in_watch != COLUMNS)
      fail($sformatf("%0d lines of the dirty row handed off, expected %0d", wq_count_in_watch, COLUMNS));
    if (wq_count_in_watch >= 2) begin
      per_line = real'(last_wq_edge_in_watch - first_wq_edge_in_watch) / real'(wq_count_in_watch - 1);
      print_figure("harvest_cycles_per_line", per_line);
      if (per_line > 1.0)
        fail($sformatf("%0.3f cycles per line with credits and prb_ready free", per_line));
    end
    response_in_order = 1'b0;
    case_end();

    // sustained traffic on 24 hot rows, with demand traffic, snoops and a slower write queue
    case_begin("sustained_traffic");
    choose_hot_rows(24);
    ready_mode = 1;
    wq_drain_percent = 85;
    response_min_latency = 1;
    response_max_latency = 24;
    snoop_noise_percent = 8;
    store_snoop_kind_percent_invalidate = 30;
    traffic_noise_update_percent = 5;
    poll_on = 1'b1;
    fork
      poll_status();
    join_none
    traffic(5200);
    poll_on = 1'b0;
    snoop_noise_percent = 0;
    traffic_noise_update_percent = 0;
    case_end();
    fab_cycles(60);
    final_checks();
  endtask

  // latency: a new row's first probe while other rows are mid-harvest

  task automatic test_latency();
    row_t background [3];
    row_t target;
    row_t burst [4];
    logic [127:0] columns;
    int index;
    int waited;
    int latency;
    int probed_rows;
    longint probes_before;
    string label;

    case_begin("R3_notify_to_probe");
    response_min_latency = 1;
    response_max_latency = 4;
    for (int i = 0; i < 3; i++)
      background[i] = fresh_row();
    for (int round = 0; round < 10; round++) begin
      for (int i = 0; i < 3; i++)
        make_dirty(background[i], random_columns(40));
      target = fresh_row();
      make_dirty(target, random_columns(1 + random_below(4)));
      settle();
      probes_before = count_probes;
      for (int i = 0; i < 3; i++)
        notify(background[i]);
      waited = 0;
      while (count_probes < probes_before + 10 + random_below(20) && waited < 200) begin
        core_cycles(1);
        waited++;
      end
      update_hold = 1'b1;
      core_cycles(3);
      notify(target);
      waited = 0;
      index = -1;
      while (waited < 60) begin
        core_cycles(1);
        waited++;
        index = find_note(target);
        if (index >= 0 && notes[index].first_probe != 0)
          break;
      end
      update_hold = 1'b0;
      if (index < 0 || notes[index].first_probe == 0) begin
        fail($sformatf("row %h was not probed within 60 cycles", target));
        continue;
      end
      latency = int'(notes[index].first_probe - notes[index].handshake);
      if (live_harvests == 0 || credits_at_block() < PROBE_CREDIT_THRESHOLD || live_harvests >= ENTRIES - 1) begin
        excluded_notes++;
        continue;
      end
      measured_notes++;
      if (latency > max_notify_to_probe)
        max_notify_to_probe = latency;
      $display("row %h: first probe %0d cycles after the handshake, %0d harvests live", target, latency, live_harvests);
      if (latency > 10)
        fail($sformatf("row %h first probe %0d cycles after the handshake", target, latency));
      wait_quiet();
    end
    print_figure("notify_to_probe_cycles", max_notify_to_probe);
    $display("notifications measured %0d, excluded %0d", measured_notes, excluded_notes);
    if (measured_notes < 5)
      fail("too few notifications measured for the latency figure");
    case_end();

    // four rows back to back, each hitting in every bank
    // At 16 lanes the lanes take a row only every second cycle, so a row accepted in each cycle would start
    // every later row's first probe one cycle later than the one before.
    case_begin("R3_back_to_back_rows");
    wait_quiet();
    response_min_latency = 1;
    response_max_latency = 1;
    for (int i = 0; i < 4; i++) begin
      burst[i] = fresh_row();
      columns = '0;
      for (int bank = 0; bank < BANKS; bank++)
        columns[4 * bank + random_below(4)] = 1'b1;
      make_dirty(burst[i], columns);
    end
    settle();
    if (live_harvests != 0 || credits_at_block() != wq_capacity || enable_state != 1 || ready_mode != 0)
      fail($sformatf("block not idle before the rows: %0d harvests live, %0d credits", live_harvests,
                     credits_at_block()));

    update_hold = 1'b1;
    for (int i = 0; i < 4; i++)
      notify(burst[i]);
    waited = 0;
    probed_rows = 0;
    while (waited < 80 && probed_rows < 4) begin
      core_cycles(1);
      waited++;
      probed_rows = 0;
      foreach (burst[i]) begin
        index = find_note(burst[i]);
        if (index >= 0 && notes[index].first_probe != 0)
          probed_rows++;
      end
    end

    for (int i = 0; i < 4; i++) begin
      label = $sformatf("row %c (%h)", 8'd65 + 8'(i), burst[i]);
      index = find_note(burst[i]);
      if (index < 0 || notes[index].first_probe == 0) begin
        fail($sformatf("%s was not probed within 80 cycles", label));
        continue;
      end
      latency = int'(notes[index].first_probe - notes[index].handshake);
      $display("%s: handshake at edge %0d, first probe %0d cycles after it", label, notes[index].handshake, latency);
      if (latency > 10)
        fail($sformatf("%s first probe %0d cycles after its handshake", label, latency));
    end
    update_hold = 1'b0;
    wait_quiet();
    response_max_latency = 4;
    case_end();
    final_checks();
  endtask

  // races: a snoop in every cycle from the probe to one after the hand-off

  longint race_probe_latency = 0;
  longint race_handoff_delay = 0;
  int race_squash_expected = 0;

  typedef struct {
    bit seen;
    longint handshake;
    longint probe_edge;
    longint write_edge;
    bit dirty;
    bit written;
    bit squashed;
  } race_result_t;

  // one line through the pass-through path, snoop at probe edge + offset
  task automatic race_pass(int kind, longint offset, output race_result_t result, output line_address_t line);
    row_t row;
    line_address_t address;
    int waited;
    result = '{default: 0};
    row = fresh_row();
    address = {row, 7'(random_below(COLUMNS))};
    // At 16 lanes a line in the second bank of its lane is probed a cycle later, so every race line is placed
    // in a first bank to keep the calibrated probe latency.
    if (LANES == 16)
      address[2] = 1'b0;
    line = address;
    make_dirty(row, 128'(1) << address[6:0]);
    settle();
    latency_override[address] = 1;
    last_outcome.delete(address);
    race_plan_row = row;
    race_plan_kind = kind;
    race_plan_address = address;
    race_plan_offset = race_probe_latency + offset;
    race_plan_active = 1'b1;
    notify(row);
    waited = 0;
    while (!last_outcome.exists(address) && waited < 400) begin
      core_cycles(1);
      waited++;
    end
    race_plan_active = 1'b0;
    if (!last_outcome.exists(address)) begin
      fail($sformatf("race line %h never ended", address));
      return;
    end
    result.seen = 1'b1;
    result.handshake = race_plan_handshake;
    result.probe_edge = last_outcome[address].probe_edge;
    result.write_edge = last_outcome[address].write_edge;
    result.dirty = last_outcome[address].dirty;
    result.written = last_outcome[address].written;
    result.squashed = last_outcome[address].squashed;
    latency_override.delete(address);
    settle();
    core_cycles(4);
  endtask

  // the expected outcome of a snoop driven at edge e for a probe seen at k and a
  // hand-off seen at m: squash for k <= e <= m - 3, none for e < k - 2 or e >= m - 2
  function automatic void judge_race(string label, int kind, longint snoop_edge, longint probe_edge, longint handoff_edge,
                                     race_result_t result);
    bit squashing;
    squashing = snoop_squashes(2'(kind));
    if (!result.seen)
      return;
    if (!squashing) begin
      if (result.dirty && !result.written)
        fail($sformatf("%s: snoop type %0d squashed the harvest", label, kind));
      return;
    end
    if (snoop_edge >= probe_edge && snoop_edge <= handoff_edge - 3) begin
      if (result.written)
        fail($sformatf("%s: snoop %0d cycles after the probe did not squash", label, snoop_edge - probe_edge));
      race_squash_expected++;
    end else if (snoop_edge >= handoff_edge - 2) begin
      if (!result.written)
        fail($sformatf("%s: snoop at or after the hand-off squashed the line", label));
    end else if (snoop_edge < probe_edge - 2) begin
      if (result.dirty && !result.written)
        fail($sformatf("%s: snoop before the probe squashed it", label));
    end
  endfunction

  task automatic test_races();
    race_result_t result;
    race_result_t calibration;
    line_address_t line;
    longint snoop_edge;
    int points;
    string label;

    response_in_order = 1'b1;
    response_min_latency = 1;
    response_max_latency = 1;

    // pass-through path
    case_begin("calibrate_pass_through");
    race_probe_latency = 0;
    race_pass(-1, 0, calibration, line);
    race_probe_latency = calibration.probe_edge - calibration.handshake;
    race_handoff_delay = calibration.write_edge - calibration.probe_edge;
    $display("pass-through: probe %0d cycles after the handshake, hand-off %0d cycles after the probe",
             race_probe_latency, race_handoff_delay);
    if (!calibration.written)
      fail("calibration line not written");
    case_end();

    for (int kind = 0; kind < 4; kind++) begin
      case_begin($sformatf("snoop_type_%0d_pass_through", kind));
      for (longint offset = -3; offset <= race_handoff_delay; offset++) begin
        race_pass(kind, offset, result, line);
        snoop_edge = result.handshake + race_probe_latency + offset;
        label = $sformatf("type %0d at probe%s%0d", kind, offset < 0 ? "" : "+", offset);
        if (result.probe_edge - result.handshake != race_probe_latency)
          $display("note: %s probe came %0d cycles after the handshake", label, result.probe_edge - result.handshake);
        $display("race %s: dirty %0d written %0d", label, result.dirty, result.written);
        judge_race(label, kind, snoop_edge, result.probe_edge, result.probe_edge + race_handoff_delay, result);
        // the line return is driven at probe + 1, so the snoop meets it in the llc_rsp register at offset 1
        if (kind == SNOOP_INVALIDATE && offset == 1) begin
          if (result.written)
            case_fail_now("R11_snoop_with_return", "snoop in the cycle of the line return did not squash");
          else
            $display("CASE races:R11_snoop_with_return PASS");
        end
      end
      case_end();
    end

    test_races_buffered();
    test_races_counterexamples();

    case_begin("stale_return_dropped");
    wait_quiet();
    stale_response_id = 23;
    core_cycles(40);
    case_end();

    response_in_order = 1'b0;
    final_checks();
  endtask

  // the protocol models' counterexamples, with the rules as settled

  task automatic flush_and_read(line_address_t line);
    settle();
    queue_change(OP_INVALIDATE, line, now + 1);
    settle();
    queue_change(OP_READ, line, now + 1);
    settle();
  endtask

  task automatic test_races_counterexamples();
    race_result_t result;
    line_address_t line;
    longint release_edge;

    // snoop after the answer, meeting the line return
    case_begin("probe_then_inv_before_return");
    race_pass(SNOOP_INVALIDATE, 1, result, line);
    if (!result.dirty || result.written)
      fail("invalidate before the return did not end the harvest unwritten");
    queue_change(OP_READ, line, now + 1);
    settle();
    case_end();

    // ownership taken and given back unchanged before the return, then a flush
    case_begin("rfo_before_return_eco_b");
    race_pass(PLAN_OWN, 0, result, line);
    if (result.dirty && result.written == RFO_SQUASHES)
      fail($sformatf("read-for-ownership before the return gave written=%0d", result.written));
    flush_and_read(line);
    case_end();

    // a core write-back announced by read-for-ownership while the line waits
    case_begin("rfo_writeback_while_pending");
    race_buffered(SNOOP_READ_FOR_OWNERSHIP, -4, 1'b0, result, release_edge, line);
    if (result.written == RFO_SQUASHES)
      fail($sformatf("read-for-ownership while buffered gave written=%0d", result.written));
    flush_and_read(line);
    case_end();

    // the write lands after the hand-off and around the done report
    case_begin("done_after_writeback");
    race_buffered(SNOOP_READ_FOR_OWNERSHIP, buffer_handoff_delay - 2, 1'b0, result, release_edge, line);
    if (!result.written)
      fail("line snooped one cycle before its hand-off was not written");
    flush_and_read(line);
    case_end();

    case_begin("inv_two_before_handoff");
    race_pass(SNOOP_INVALIDATE, race_handoff_delay - 3, result, line);
    if (result.written)
      fail("invalidate two cycles before the hand-off did not squash");
    flush_and_read(line);
    case_end();

    case_begin("inv_one_before_handoff");
    race_pass(SNOOP_INVALIDATE, race_handoff_delay - 2, result, line);
    if (!result.written)
      fail("invalidate one cycle before the hand-off squashed the line");
    flush_and_read(line);
    case_end();
  endtask

  // buffered path: four lines take the four credits, the fifth waits in the buffer
  longint buffer_handoff_delay = 0;

  task automatic race_buffered(int kind, longint offset, bit read_check, output race_result_t result, output longint release_edge,
                              output line_address_t line);
    row_t row;
    line_address_t waiting;
    logic [127:0] columns;
    int waited;
    int column;
    int id;
    int way;
    result = '{default: 0};
    release_edge = 0;
    lower_credits(4);
    row = fresh_row();
    columns = random_columns(5);
    column = -1;
    for (int c = 0; c < COLUMNS; c++)
      if (columns[c]) begin
        latency_override[{row, 7'(c)}] = 8;
        column = c;
      end
    waiting = {row, 7'(column)};
    line = waiting;
    latency_override[waiting] = 16;
    make_dirty(row, columns);
    settle();
    last_outcome.delete(waiting);
    wq_credit_gate = 1'b0;
    notify(row);

    // wait for the waiting line's return
    id = -1;
    waited = 0;
    while (waited < 400) begin
      core_cycles(1);
      waited++;
      for (int i = 0; i < ENTRIES; i++)
        if (harvest[i].live && harvest[i].address == waiting && harvest[i].responded)
          id = i;
      if (id >= 0)
        break;
    end
    if (id < 0) begin
      fail($sformatf("buffered race line %h never returned", waiting));
      wq_credit_gate = 1'b1;
      set_wq_capacity(64);
      return;
    end
    release_edge = now + 8;
    if (kind >= 0)
      plan_snoop(kind, waiting, release_edge + offset);

    // the line waits harvest-pending: the LLC serves reads and may not evict it silently
    if (read_check) begin
      way = llc_find(waiting);
      if (way < 0 || !llc[bank_of(waiting)][word_of_row(row_of(waiting))][way].dirty ||
          !llc[bank_of(waiting)][word_of_row(row_of(waiting))][way].pending)
        fail("the LLC does not hold the buffered line dirty and harvest-pending");
      queue_change(OP_READ, waiting, now + 1);
    end

    while (now < release_edge)
      core_cycles(1);
    wq_credit_gate = 1'b1;
    waited = 0;
    while (!last_outcome.exists(waiting) && waited < 400) begin
      core_cycles(1);
      waited++;
    end
    if (!last_outcome.exists(waiting)) begin
      fail($sformatf("buffered race line %h never ended", waiting));
      return;
    end
    result.seen = 1'b1;
    result.probe_edge = last_outcome[waiting].probe_edge;
    result.write_edge = last_outcome[waiting].write_edge;
    result.dirty = last_outcome[waiting].dirty;
    result.written = last_outcome[waiting].written;
    result.squashed = last_outcome[waiting].squashed;
    if (read_check) begin
      // clean now: a silent eviction and a read from memory must see the newest data
      if (!result.written)
        fail("buffered line not written in the read check");
      settle();
      queue_change(OP_EVICT, waiting, now + 1);
      queue_change(OP_READ, waiting, now + 2);
      settle();
    end
    foreach (columns[c])
      if (columns[c])
        latency_override.delete({row, 7'(c)});
    set_wq_capacity(64);
    settle();
    wait_quiet();
  endtask

  task automatic test_races_buffered();
    race_result_t result;
    line_address_t line;
    longint release_edge;
    string label;
    int squashes;

    // the calibration line also makes the read checks while it waits
    case_begin("case2_read_while_buffered");
    buffer_handoff_delay = 0;
    race_buffered(-1, 0, 1'b1, result, release_edge, line);
    buffer_handoff_delay = result.write_edge - release_edge;
    $display("buffered: hand-off %0d cycles after the first returned credit", buffer_handoff_delay);
    case_end();

    squashes = 0;
    case_begin("case3_snoop_in_buffer_read_secded_wq");
    for (longint offset = -6; offset <= buffer_handoff_delay; offset++) begin
      race_buffered(SNOOP_INVALIDATE, offset, 1'b0, result, release_edge, line);
      label = $sformatf("buffered invalidate at release%s%0d", offset < 0 ? "" : "+", offset);
      $display("race %s: written %0d", label, result.written);
      judge_race(label, SNOOP_INVALIDATE, release_edge + offset, result.probe_edge, release_edge + buffer_handoff_delay, result);
      if (result.squashed)
        squashes++;
    end
    for (longint offset = -2; offset <= buffer_handoff_delay; offset += 2) begin
      race_buffered(SNOOP_READ_FOR_OWNERSHIP, offset, 1'b0, result, release_edge, line);
      judge_race("buffered read-for-ownership", SNOOP_READ_FOR_OWNERSHIP, release_edge + offset, result.probe_edge,
                 release_edge + buffer_handoff_delay, result);
    end
    case_end();

    // every squash above dropped the block's copy; the LLC kept the line dirty
    // and its newest data must still reach memory
    case_begin("case1_squash_keeps_only_copy");
    if (squashes == 0)
      fail("no buffered line was squashed");
    wait_quiet();
    check_memory();
    case_end();
  endtask

  // credits: the threshold, and credits withheld then returned one per cycle

  function automatic int lines_waiting(longint latest_return);
    int count;
    count = 0;
    for (int i = 0; i < ENTRIES; i++)
      if (harvest[i].live && harvest[i].responded && harvest[i].dirty && !harvest[i].written &&
          harvest[i].squash_edge == 0 && harvest[i].response_edge <= latest_return)
        count++;
    return count;
  endfunction

  task automatic test_credits();
    row_t row;
    longint probes_before;
    longint lines_before;
    longint window_start;
    int gaps;
    int waited;
    logic [31:0] value;

    case_begin("threshold");
    lower_credits(PROBE_CREDIT_THRESHOLD - 1);
    row = fresh_row();
    make_dirty(row, random_columns(8));
    settle();
    probes_before = count_probes;
    notify(row);
    core_cycles(200);
    if (count_probes != probes_before)
      fail($sformatf("%0d probes with %0d free credits", count_probes - probes_before, PROBE_CREDIT_THRESHOLD - 1));
    ahb_read(REG_STATUS, value);
    if (value[7:0] != 8'(PROBE_CREDIT_THRESHOLD - 1) || value[12:8] != 1)
      fail($sformatf("STATUS %h below the threshold", value));
    set_wq_capacity(PROBE_CREDIT_THRESHOLD);
    wait_quiet();
    if (count_probes != probes_before + 8)
      fail("the row was not harvested once the threshold was reached");
    case_end();

    // lines keep coming back while the credits are withheld, then credits return one per cycle
    case_begin("R1_credit_burst");
    set_wq_capacity(64);
    wait_credits(64);
    row = fresh_row();
    make_dirty(row, '1);
    settle();
    response_in_order = 1'b1;
    response_min_latency = 24;
    response_max_latency = 24;
    wq_credit_gate = 1'b0;
    lines_before = count_lines;
    notify(row);
    waited = 0;
    while (credits_at_block() > 0 && waited < 1000) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(6);
    $display("credits withheld: %0d lines waiting in the buffer", lines_waiting(now));
    if (lines_waiting(now) < 8)
      fail("the credit burst left too few lines in the buffer");
    wq_credit_gate = 1'b1;
    wq_watch = 1'b1;
    wq_count_in_watch = 0;
    window_start = now;
    gaps = 0;
    waited = 0;
    while (count_lines < lines_before + COLUMNS && waited < 2000) begin
      core_cycles(1);
      waited++;
      // a cycle without a hand-off while lines wait and the block holds two spare credits
      if (now > window_start + 8 && last_wq_edge != now && lines_waiting(now - 6) > 0 && credits_at_block() >= 2)
        gaps++;
    end
    wq_watch = 0;
    $display("credit burst: %0d lines in %0d cycles after the credits returned, %0d stalled cycles",
             wq_count_in_watch, last_wq_edge_in_watch - window_start, gaps);
    if (gaps > 2)
      fail($sformatf("%0d cycles without a hand-off while lines and credits waited", gaps));
    wait_quiet();
    response_in_order = 1'b0;
    response_min_latency = 1;
    response_max_latency = 6;
    case_end();

    // returns held back until all 64 entries are live, so every id is used
    case_begin("every_entry_live");
    row = fresh_row();
    make_dirty(row, '1);
    settle();
    response_min_latency = 160;
    response_max_latency = 160;
    live_peak = 0;
    lines_before = count_lines;
    notify(row);
    waited = 0;
    while (live_harvests < ENTRIES && waited < 400) begin
      core_cycles(1);
      waited++;
    end
    probes_before = count_probes;
    ahb_read(REG_STATUS, value);
    if (value[19:13] != 7'(ENTRIES))
      fail($sformatf("STATUS shows %0d live entries, expected %0d", value[19:13], ENTRIES));
    core_cycles(20);
    if (live_harvests == ENTRIES && count_probes != probes_before)
      fail("probe issued with every tracker entry live");
    response_min_latency = 1;
    response_max_latency = 40;
    wait_quiet();
    if (live_peak != ENTRIES || count_lines != lines_before + COLUMNS)
      fail($sformatf("%0d entries live at most and %0d lines written for a fully dirty row", live_peak,
                     count_lines - lines_before));
    response_max_latency = 6;
    case_end();

    case_begin("ready_low_for_demand");
    row = fresh_row();
    make_dirty(row, random_columns(30));
    settle();
    ready_mode = 2;
    probes_before = count_probes;
    notify(row);
    core_cycles(100);
    if (count_probes != probes_before)
      fail("probes while prb_ready was held low");
    ready_mode = 1;
    wait_quiet();
    case_end();

    case_begin("random_credit_flow");
    choose_hot_rows(8);
    ready_mode = 1;
    set_wq_capacity(12);
    wq_drain_percent = 40;
    response_min_latency = 1;
    response_max_latency = 12;
    fork
      traffic(2500);
      begin
        for (int i = 0; i < 25; i++) begin
          core_cycles(100);
          wq_credit_gate = chance(70);
        end
      end
    join
    wq_credit_gate = 1'b1;
    wait_quiet();
    set_wq_capacity(64);
    wait_quiet();
    case_end();

    final_checks();
  endtask

  // rows: the same columns in two rows, the same row twice, a full queue

  task automatic test_rows();
    row_t first;
    row_t second;
    logic [127:0] low_pair;
    longint lines_before;
    logic [31:0] value;
    row_t many [$];

    response_min_latency = 6;
    response_max_latency = 20;

    case_begin("R2_same_columns");
    first = fresh_row();
    second = fresh_row();
    make_dirty(first, '1);
    make_dirty(second, '1);
    settle();
    lines_before = count_lines;
    notify(first);
    notify(second);
    wait_quiet();
    if (count_lines != lines_before + 2 * COLUMNS)
      fail($sformatf("%0d lines written for two fully dirty rows", count_lines - lines_before));
    case_end();

    // two rows of one word share each set, columns 0 and 1 against 2 and 3
    case_begin("R2_same_word");
    first = row_for_word(77 + 128, 12'h9A1);
    second = row_for_word(77 + 128, 12'h5B2);
    low_pair = '0;
    for (int column = 0; column < COLUMNS; column++)
      low_pair[column] = column[1] == 1'b0;
    make_dirty(first, low_pair);
    make_dirty(second, ~low_pair);
    settle();
    lines_before = count_lines;
    notify(first);
    notify(second);
    wait_quiet();
    if (count_lines != lines_before + COLUMNS)
      fail($sformatf("%0d lines written for two half dirty rows of one word", count_lines - lines_before));
    case_end();

    case_begin("R2_same_row_twice");
    first = fresh_row();
    make_dirty(first, random_columns(32));
    settle();
    lines_before = count_lines;
    notify(first);
    notify(first);
    wait_quiet();
    if (count_lines != lines_before + 32)
      fail($sformatf("%0d lines written for a row of 32 dirty lines notified twice", count_lines - lines_before));
    case_end();

    case_begin("queue_full");
    for (int i = 0; i < 20; i++) begin
      many.push_back(fresh_row());
      make_dirty(many[i], random_columns(1));
    end
    settle();
    ready_mode = 2;
    foreach (many[i])
      notify(many[i]);
    core_cycles(150);
    if (orn_queue.size() != 4)
      fail($sformatf("%0d rows accepted with no probe able to issue, expected 16", 20 - orn_queue.size()));
    ahb_read(REG_STATUS, value);
    if (value[12:8] != 16)
      fail($sformatf("STATUS shows %0d rows queued, expected 16", value[12:8]));
    ready_mode = 0;
    wait_quiet();
    case_end();

    // The queue takes the lowest free slot. With k rows of one line queued
    // ahead, a row with one line in every bank, then a fully dirty row stored
    // in each order, lands in slot k and is picked in consecutive cycles, one
    // bank after the other. The two orders give every way both values of each
    // column bit.
    case_begin("every_slot_every_bank");
    response_min_latency = 2;
    response_max_latency = 8;
    for (int round = 0; round < 3 * ROW_SLOTS; round++) begin
      int slot;
      slot = round / 3;
      many.delete();
      for (int i = 0; i <= slot; i++) begin
        many.push_back(fresh_row());
        if (i < slot)
          make_dirty(many[i], random_columns(1));
      end
      if (round % 3 == 0) begin
        logic [127:0] spread;
        spread = '0;
        for (int bank = 0; bank < BANKS; bank++)
          spread[4 * bank + random_below(4)] = 1'b1;
        make_dirty(many[slot], spread);
      end else
        make_row_dirty_in_order(many[slot], round % 3 == 2);
      settle();
      ready_mode = 2;
      foreach (many[i])
        notify(many[i]);
      core_cycles(40);
      ready_mode = 0;
      wait_quiet();
      foreach (many[i]) begin
        int note;
        note = find_note(many[i]);
        if (note < 0 || notes[note].conflict || notes[note].expected != notes[note].probed)
          fail($sformatf("row %0d of %0d queued together not probed exactly", i + 1, slot + 1));
      end
    end
    case_end();

    // One probe at a time moves each row's last hit through the pick queue
    // while rows wait for a free entry.
    case_begin("queue_drained_by_single_probes");
    many.delete();
    for (int i = 0; i < 40; i++) begin
      many.push_back(fresh_row());
      make_dirty(many[i], random_columns(1));
    end
    settle();
    ready_mode = 2;
    foreach (many[i])
      notify(many[i]);
    core_cycles(60);
    ready_mode = 3;
    for (int i = 0; i < 30; i++) begin
      ready_pulses = 1;
      core_cycles(24);
    end
    ready_mode = 0;
    wait_quiet();
    case_end();

    case_begin("rows_with_traffic");
    choose_hot_rows(6);
    ready_mode = 1;
    traffic_notify_percent = 15;
    response_min_latency = 1;
    response_max_latency = 30;
    traffic(2000);
    traffic_notify_percent = 6;
    case_end();

    final_checks();
  endtask

  // updates: free bank cycles under update traffic, and updates meeting a handshake

  task automatic test_updates();
    logic [31:0] value;
    int busiest;
    int lane_busy;
    int rows;
    longint span;
    longint needed;
    row_t row;
    line_address_t address;
    int index;
    longint sample;

    case_begin("R6_free_bank_cycles");
    ahb_read(REG_ID, value);
    if (value[7:0] != 8'(LANES))
      fail($sformatf("ID gives %0d lanes, the block is built with %0d", value[7:0], LANES));
    for (int bank = 0; bank < BANKS; bank++)
      bank_busy[bank] = 0;
    record_handshakes = 1'b1;
    handshake_edges.delete();
    traffic_noise_update_percent = 25;
    traffic_store_percent = 0;
    traffic_invalidate_percent = 0;
    traffic_evict_percent = 0;
    traffic_read_percent = 0;
    traffic_notify_percent = 0;
    choose_hot_rows(1);
    fork
      traffic(2600);
      begin
        core_cycles(200);
        count_bank_busy = 1'b1;
        for (int i = 0; i < 2000; i++) begin
          core_cycles(1);
          if (orn_queue.size() < 4)
            notify(fresh_row());
        end
        count_bank_busy = 1'b0;
        record_handshakes = 1'b0;
      end
    join
    traffic_noise_update_percent = 0;
    busiest = 0;
    // lane l reads bank l, or banks 2l and 2l + 1 at 16 lanes
    for (int lane = 0; lane < LANES; lane++) begin
      lane_busy = LANES == 16 ? bank_busy[2 * lane] + bank_busy[2 * lane + 1] : bank_busy[lane];
      if (lane_busy > busiest)
        busiest = lane_busy;
    end
    rows = handshake_edges.size() - 1;
    span = handshake_edges[rows] - handshake_edges[0];
    needed = longint'(rows) * (32 / LANES);
    $display("update traffic: %0d rows in %0d cycles, busiest %s written %0d times", rows, span,
             LANES == 16 ? "bank pair" : "bank", busiest);
    if (needed < span - busiest - 24)
      fail($sformatf("%0d rows in %0d cycles with %0d busy cycles on the busiest bank", rows, span, busiest));
    wait_quiet();
    case_end();

    // an update in the handshake cycle is seen by the row's scan
    case_begin("update_same_cycle_as_handshake");
    for (int attempt = 0; attempt < 6; attempt++) begin
      row = fresh_row();
      address = {row, 7'(random_below(COLUMNS))};
      settle();
      @(negedge core_clk);
      queue_change(OP_STORE, address, now + 1);
      notify(row);
      core_cycles(4);
      index = find_note(row);
      sample = 0;
      if (history_head.exists(int'({bank_of(address), word_of_row(row)})))
        sample = history[history_head[int'({bank_of(address), word_of_row(row)})]].sample;
      if (index < 0 || notes[index].handshake != sample)
        $display("update at edge %0d, handshake at edge %0d", sample, index < 0 ? 0 : notes[index].handshake);
      if (index >= 0 && notes[index].handshake == sample && !notes[index].expected[address[6:0]])
        fail("the model missed the same-cycle update");
      wait_quiet();
      if (index >= 0 && !notes[index].probed[address[6:0]])
        fail($sformatf("line %h updated in the handshake cycle was not probed", address));
    end
    case_end();

    case_begin("harvest_under_updates");
    choose_hot_rows(10);
    traffic_store_percent = 40;
    traffic_invalidate_percent = 3;
    traffic_evict_percent = 2;
    traffic_read_percent = 2;
    traffic_notify_percent = 10;
    traffic_noise_update_percent = 20;
    ready_mode = 1;
    traffic(2000);
    traffic_noise_update_percent = 0;
    case_end();

    final_checks();
  endtask

  // ecc: single and double errors, a stuck bit, a fault in the address-and-state store

  task automatic test_ecc();
    row_t row;
    longint corrected_before;
    longint lines_before;
    logic [31:0] value;

    response_min_latency = 1;
    response_max_latency = 8;

    case_begin("single_bit_pass_and_buffer");
    inject_single_percent = 100;
    for (int i = 0; i < 2; i++) begin
      row = fresh_row();
      make_dirty(row, random_columns(64));
      settle();
      // the second row runs short of credits, so part of it goes through the buffer
      if (i == 1)
        set_wq_capacity(8);
      notify(row);
      if (i == 1) begin
        core_cycles(30);
        wq_credit_gate = 1'b0;
        core_cycles(40);
        wq_credit_gate = 1'b1;
      end
      wait_quiet();
      set_wq_capacity(64);
    end
    inject_single_percent = 0;
    case_end();

    case_begin("double_bit_poison");
    inject_double_percent = 100;
    row = fresh_row();
    make_dirty(row, random_columns(24));
    settle();
    lines_before = count_lines;
    notify(row);
    wait_quiet();
    inject_double_percent = 0;
    if (count_lines != lines_before + 24)
      fail("poisoned lines not presented on wq");
    // the LLC kept the lines dirty: a second pass writes them clean
    lines_before = count_lines;
    notify(row);
    wait_quiet();
    if (count_lines != lines_before + 24)
      fail("lines poisoned once were not harvested again");
    case_end();

    check_counters(1'b1);

    case_begin("R7_stuck_bit_counted");
    stuck_bit = 64 * 3 + 17;
    corrected_before = ecc_corrected_words;
    row = fresh_row();
    make_dirty(row, '1);
    settle();
    notify(row);
    wait_quiet();
    stuck_bit = -1;
    $display("stuck bit: %0d words corrected", ecc_corrected_words - corrected_before);
    ahb_read(REG_ECC_CORRECTED, value);
    if (value != 32'(ecc_corrected_words))
      fail($sformatf("ECC_CORRECTED %0d, expected %0d", value, ecc_corrected_words));
    case_end();

    case_begin("R5_state_word_fault");
    if (!state_fault_active) begin
      $display("the address-and-state fault hook is not enabled (+state_fault_slot, +state_fault_bit)");
      fail("R5 case not run");
    end else begin
      // fill every slot through the buffer; no line may leave with a wrong address or data
      for (int i = 0; i < 3; i++) begin
        row = fresh_row();
        make_dirty(row, random_columns(96));
        settle();
        set_wq_capacity(4);
        notify(row);
        core_cycles(60);
        wq_credit_gate = 1'b0;
        core_cycles(80);
        wq_credit_gate = 1'b1;
        wait_quiet();
        set_wq_capacity(64);
      end
      $display("state fault: slot %0d bit %0d, poisoned lines seen: %0d", state_fault_slot, state_fault_bit, poison_unexplained);
    end
    case_end();

    final_checks(1'b1, !state_fault_active);
  endtask

  // core reset alone, in mid-traffic, at its minimum length

  task automatic test_core_reset();
    logic [31:0] value;
    bit aborted;
    int ticket;
    int stale;
    row_t row;
    row_t end_rows [2];
    line_address_t address;
    longint probes_before;

    choose_hot_rows(12);
    ready_mode = 1;
    response_min_latency = 1;
    response_max_latency = 20;

    case_begin("R4_mid_traffic");
    set_wq_capacity(16);
    fork
      traffic(700);
      begin
        core_cycles(400);
        wq_credit_gate = 1'b0;
      end
    join
    wq_credit_gate = 1'b1;
    for (int waited = 0; waited < 400 && live_harvests < 2; waited++) begin
      if (orn_queue.size() == 0)
        notify(hot_rows[random_below(hot_rows.size())]);
      core_cycles(1);
    end
    stale = -1;
    for (int i = 0; i < ENTRIES; i++)
      if (harvest[i].live)
        stale = i;
    wq_credit_gate = 1'b0;
    $display("core reset with %0d harvests live, %0d lines waiting", live_harvests, lines_waiting(now));
    if (live_harvests == 0)
      fail("no harvest in flight at the reset");
    ticket = ahb_issue(1'b0, REG_STATUS, 32'h0);
    core_cycles(3);
    channel_reset(16);
    wq_credit_gate = 1'b1;
    ahb_wait(ticket, value, aborted);
    wait_walk();
    set_wq_capacity(64);
    traffic(600);
    wait_quiet();
    case_end();

    // a line return for an entry that the reset forgot
    case_begin("stale_return_after_reset");
    wait_quiet();
    ahb_read(REG_DROPS, value);
    stale_response_id = stale < 0 ? 5 : stale;
    core_cycles(30);
    ahb_expect(REG_DROPS, value + 1, "DROPS after a stale return");
    case_end();

    // configuration returns to reset; accesses in the first cycle after the reset
    case_begin("first_cycle_access");
    ahb_write(REG_CTRL, 32'h0);
    ahb_expect(REG_CTRL, 32'h0, "CTRL");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(16);
    row = fresh_row();
    notify(row);
    ticket = ahb_issue(1'b0, REG_CTRL, 32'h0);
    core_rst_n = 1'b1;
    ahb_wait(ticket, value, aborted);
    if (aborted || value != 32'h1)
      fail($sformatf("CTRL reads %h in the first access after the core reset", value));
    wait_walk();
    wait_quiet();
    case_end();

    // the crossing still holds the write's fields after it, and the reset must win
    case_begin("reset_after_enable_write");
    ahb_write(REG_CTRL, 32'h0);
    enable_state = 0;
    channel_reset(16);
    wait_walk();
    row = fresh_row();
    make_dirty(row, random_columns(12));
    settle();
    probes_before = count_probes;
    notify(row);
    wait_quiet();
    if (count_probes != probes_before + 12)
      fail($sformatf("%0d probes after a core reset that followed a write of ENABLE = 0, expected 12",
                     count_probes - probes_before));
    case_end();

    // updates during the walk are dropped: the block must not probe that line
    case_begin("update_during_walk_dropped");
    update_during_walk = 1'b1;
    replay_after_walk = 1'b0;
    row = fresh_row();
    address = {row, 7'(random_below(COLUMNS))};
    channel_reset(16);
    core_cycles(40);
    queue_change(OP_STORE, address, now + 1);
    wait_walk();
    settle();
    probes_before = count_probes;
    notify(row);
    wait_rows_freed();
    wait_quiet();
    if (count_probes != probes_before)
      fail("a line updated during the walk was probed");
    update_during_walk = 1'b0;
    replay_after_walk = 1'b1;
    llc_replay();
    settle();
    notify(row);
    wait_quiet();
    case_end();

    // state left in the first and last word of every bank must not outlive the walk
    case_begin("walk_clears_end_words");
    end_rows[0] = row_for_word(0, 12'hA21);
    end_rows[1] = row_for_word(WORDS - 1, 12'hA22);
    foreach (end_rows[i])
      make_dirty(end_rows[i], '1);
    settle();
    replay_after_walk = 1'b0;
    channel_reset(16);
    wait_walk();
    probes_before = count_probes;
    foreach (end_rows[i])
      notify(end_rows[i]);
    wait_rows_freed();
    wait_quiet();
    if (count_probes != probes_before)
      fail($sformatf("%0d probes of the rows in words 0 and %0d after the walk, from state written before the reset",
                     count_probes - probes_before, WORDS - 1));

    // once the LLC resends the words, both rows are harvested whole
    replay_after_walk = 1'b1;
    llc_replay();
    settle();
    probes_before = count_probes;
    foreach (end_rows[i])
      notify(end_rows[i]);
    wait_quiet();
    if (count_probes != probes_before + 2 * COLUMNS)
      fail($sformatf("%0d probes of the rows in words 0 and %0d after the resend, expected %0d",
                     count_probes - probes_before, WORDS - 1, 2 * COLUMNS));
    case_end();

    // a channel reset in each cycle of a register transfer
    case_begin("reset_in_crossing_transfer");
    for (int offset = 0; offset < 24; offset++) begin
      ticket = ahb_issue(1'b0, REG_ROWS, 32'h0);
      core_cycles(offset);
      channel_reset(16);
      ahb_wait(ticket, value, aborted);
      ahb_expect(REG_CTRL, 32'h1, $sformatf("CTRL after a reset %0d cycles into a transfer", offset));
      ahb_expect(REG_ROWS, 32'h0, "ROWS after a reset");
    end
    wait_walk();
    case_end();

    traffic(800);
    final_checks();
  endtask

  // fabric reset alone: harvesting goes on, accesses right after it are served

  task automatic test_fab_reset();
    logic [31:0] value;
    bit aborted;
    int ticket;
    longint probes_before;
    row_t row;
    int index;
    int waited;

    choose_hot_rows(12);
    ready_mode = 1;
    response_min_latency = 1;
    response_max_latency = 12;

    case_begin("mid_traffic");
    background_traffic_done = 1'b0;
    fork
      begin
        traffic(3000);
        background_traffic_done = 1'b1;
      end
    join_none
    core_cycles(500);

    // The hot rows can leave the block without a hit to probe for the length of the reset, so a fully dirty
    // row is put in harvest first.
    row = fresh_row();
    make_dirty(row, '1);
    core_cycles(40);
    notify(row);
    waited = 0;
    index = -1;
    while (waited < 300 && (index < 0 || notes[index].first_probe == 0)) begin
      core_cycles(1);
      waited++;
      index = find_note(row);
    end
    ticket = ahb_issue(1'b0, REG_STATUS, 32'h0);
    fab_cycles(2);
    probes_before = count_probes;
    fabric_reset(8);
    if (count_probes == probes_before)
      fail("no probe during the fabric reset");
    ahb_wait(ticket, value, aborted);
    case_end();

    case_begin("first_cycle_access");
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    fab_cycles(8);
    ticket = ahb_issue(1'b0, REG_ID, 32'h0);
    fab_rst_n = 1'b1;
    ahb_wait(ticket, value, aborted);
    if (aborted || value[31:8] != 24'h574801)
      fail($sformatf("ID reads %h in the first access after the fabric reset", value));
    ahb_expect(REG_CTRL, 32'h1, "CTRL after the fabric reset");
    case_end();

    // a fabric reset in each cycle of a configuration write and of a counter read
    case_begin("case4_reset_in_config_transfer");
    for (int offset = 0; offset < 12; offset++) begin
      ticket = ahb_issue(1'b1, REG_CTRL, 32'hFFFF_FFFE);
      fab_cycles(offset);
      fabric_reset(8);
      ahb_read(REG_CTRL, value);
      if (value != 32'h0 && value != 32'h1)
        fail($sformatf("CTRL reads %h after a reset %0d cycles into its write", value, offset));
      enable_state = int'(value[0]);
      ahb_write(REG_CTRL, 32'h1);
      ahb_expect(REG_CTRL, 32'h1, "CTRL rewritten");
      ticket = ahb_issue(1'b0, REG_LINES, 32'h0);
      fab_cycles(offset);
      fabric_reset(8);
      ahb_expect(REG_CTRL, 32'h1, $sformatf("CTRL read after a reset %0d cycles into a counter read", offset));
      ahb_read(REG_ID, value);
      if (value[31:8] != 24'h574801)
        fail($sformatf("ID reads %h after a fabric reset", value));
    end
    case_end();

    while (!background_traffic_done)
      core_cycles(1);
    final_checks();
  endtask

  // both resets: together, in either order, and across a transfer

  task automatic test_both_resets();
    logic [31:0] value;
    bit aborted;
    int ticket;

    choose_hot_rows(8);
    ready_mode = 1;

    case_begin("together_core_released_first");
    traffic(500);
    ticket = ahb_issue(1'b0, REG_STATUS, 32'h0);
    fab_cycles(1);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    fork
      begin
        core_cycles(16);
        core_rst_n = 1'b1;
      end
      begin
        fab_cycles(8);
        fab_rst_n = 1'b1;
      end
    join
    ahb_wait(ticket, value, aborted);
    ahb_expect(REG_CTRL, 32'h1, "CTRL after both resets");
    wait_walk();
    traffic(300);
    wait_quiet();
    case_end();

    case_begin("together_fab_released_first");
    traffic(300);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    fab_cycles(8);
    ticket = ahb_issue(1'b0, REG_CTRL, 32'h0);
    fab_rst_n = 1'b1;
    core_cycles(8);
    core_rst_n = 1'b1;
    ahb_wait(ticket, value, aborted);
    if (aborted || value != 32'h1)
      fail($sformatf("CTRL reads %h in the first access after both resets", value));
    wait_walk();
    traffic(300);
    wait_quiet();
    case_end();

    case_begin("in_crossing_transfer");
    for (int offset = 0; offset < 10; offset++) begin
      ticket = ahb_issue(1'b0, REG_PROBES, 32'h0);
      fab_cycles(offset);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      fab_rst_n = 1'b0;
      fork
        begin
          core_cycles(16);
          core_rst_n = 1'b1;
        end
        begin
          fab_cycles(8);
          fab_rst_n = 1'b1;
        end
      join
      ahb_wait(ticket, value, aborted);
      ahb_expect(REG_CTRL, 32'h1, $sformatf("CTRL after both resets %0d cycles into a transfer", offset));
    end
    wait_walk();
    case_end();

    traffic(800);
    final_checks();
  endtask

  // register map

  logic [11:0] unmapped_offsets [4] = '{12'h02C, 12'h030, 12'h100, 12'hFFC};

  function automatic void clear_model_counts();
    count_rows = 0;
    count_probes = 0;
    count_lines = 0;
    squash_definite = 0;
    squash_possible = 0;
    drop_definite = 0;
    drop_possible = 0;
    ecc_corrected_words = 0;
    ecc_uncorrectable_words = 0;
  endfunction

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] values [4];
    int tickets [4];
    bit aborted;
    row_t row;
    longint probes_before;

    case_begin("register_map");
    ahb_read(REG_ID, value);
    if (value != {24'h574801, 8'(LANES)})
      fail($sformatf("ID reads %h at %0d lanes", value, LANES));
    ahb_expect(REG_CTRL, 32'h1, "CTRL after reset");
    ahb_expect(REG_STATUS, {11'h0, 1'b1, 7'd0, 5'd0, 8'(wq_capacity)}, "STATUS when idle");
    ahb_expect(REG_CLEAR, 32'h0, "CLEAR");
    for (int offset = 12'h010; offset <= 12'h028; offset += 4)
      ahb_expect(12'(offset), 32'h0, $sformatf("counter %h after reset", offset));
    ahb_write(REG_CTRL, 32'hFFFF_FFFE);
    ahb_expect(REG_CTRL, 32'h0, "CTRL written with ENABLE 0");
    ahb_write(REG_CTRL, 32'h0000_0003);
    ahb_expect(REG_CTRL, 32'h1, "CTRL written with ENABLE 1");
    ahb_write(REG_ID, 32'h0);
    ahb_read(REG_ID, value);
    if (value[31:8] != 24'h574801)
      fail("ID changed by a write");
    foreach (unmapped_offsets[i]) begin
      ahb_write(unmapped_offsets[i], 32'hDEAD_BEEF);
      ahb_expect(unmapped_offsets[i], 32'h0, $sformatf("unmapped %h", unmapped_offsets[i]));
    end
    // a transfer with hsel low is ignored
    begin
      ahb_request_t request;
      request.write = 1'b1;
      request.address = REG_CTRL;
      request.data = 32'h0;
      request.ticket = ahb_next_ticket++;
      request.unselected = 1'b1;
      ahb_finished[request.ticket] = 1'b0;
      ahb_aborted[request.ticket] = 1'b0;
      ahb_queue.push_back(request);
      ahb_wait(request.ticket, value, aborted);
    end
    ahb_expect(REG_CTRL, 32'h1, "CTRL after an unselected write");
    // pipelined transfers back to back
    tickets[0] = ahb_issue(1'b0, REG_ID, 32'h0);
    tickets[1] = ahb_issue(1'b0, REG_CTRL, 32'h0);
    tickets[2] = ahb_issue(1'b0, 12'h040, 32'h0);
    tickets[3] = ahb_issue(1'b0, REG_STATUS, 32'h0);
    for (int i = 0; i < 4; i++)
      ahb_wait(tickets[i], values[i], aborted);
    if (values[0][31:8] != 24'h574801 || values[1] != 32'h1 || values[2] != 32'h0 || !values[3][20])
      fail($sformatf("back-to-back reads give %h %h %h %h", values[0], values[1], values[2], values[3]));
    case_end();

    case_begin("enable_off_discards");
    row = fresh_row();
    make_dirty(row, random_columns(20));
    settle();
    ahb_write(REG_CTRL, 32'h0);
    probes_before = count_probes;
    notify(row);
    core_cycles(200);
    if (count_probes != probes_before)
      fail("probes with ENABLE 0");
    ahb_write(REG_CTRL, 32'h1);
    notify(row);
    wait_quiet();
    if (count_probes != probes_before + 20)
      fail("the row was not harvested after ENABLE returned to 1");
    case_end();

    case_begin("counters_and_clear");
    choose_hot_rows(6);
    ready_mode = 1;
    response_max_latency = 10;
    traffic(1500);
    wait_quiet();
    check_counters(1'b1);
    ahb_write(REG_CLEAR, 32'h1);
    clear_model_counts();
    for (int offset = 12'h010; offset <= 12'h028; offset += 4)
      ahb_expect(12'(offset), 32'h0, $sformatf("counter %h after CLEAR", offset));
    ahb_write(REG_CLEAR, 32'h0);
    traffic(800);
    case_end();

    // The core side takes the CLEAR in one cycle, and its acknowledge then
    // passes the fabric side's two-flop synchroniser, so the write completes
    // at least two fabric cycles later. Probes from then on must be counted,
    // and none from before the write was issued.
    case_begin("clear_in_mid_harvest");
    ready_mode = 0;
    response_min_latency = 1;
    response_max_latency = 4;
    set_wq_capacity(64);
    wait_quiet();
    row = fresh_row();
    make_dirty(row, '1);
    settle();
    begin
      longint issued;
      longint latest_clear;
      int counted_after;
      int after_issue;
      int ticket;
      logic [31:0] unused;
      bit aborted;
      probe_edges.delete();
      record_probe_edges = 1'b1;
      probes_before = count_probes;
      notify(row);
      while (count_probes < probes_before + 30)
        core_cycles(1);
      issued = now;
      ticket = ahb_issue(1'b1, REG_CLEAR, 32'h1);
      ahb_wait(ticket, unused, aborted);
      // one core cycle of margin for the counter's event register
      latest_clear = ahb_end_core_edge[ticket] - longint'(2.0 * fab_period_ns / core_period_ns) + 1;
      wait_quiet();
      record_probe_edges = 1'b0;
      counted_after = 0;
      after_issue = 0;
      foreach (probe_edges[i]) begin
        if (probe_edges[i] > latest_clear)
          counted_after++;
        if (probe_edges[i] > issued)
          after_issue++;
      end
      ahb_read(REG_PROBES, value);
      $display("PROBES %0d after a CLEAR in mid-harvest: %0d probes after its issue, %0d after its latest core cycle",
               value, after_issue, counted_after);
      if (aborted || value < counted_after || value > after_issue || latest_clear - issued < 4)
        fail($sformatf("PROBES %0d after a CLEAR, expected %0d to %0d", value, counted_after, after_issue));
    end
    ahb_write(REG_CLEAR, 32'h1);
    clear_model_counts();
    case_end();

    final_checks();
  endtask

  // random: every kind of traffic, both resets once, from the seed

  task automatic test_random();
    int core_reset_at;
    int fab_reset_at;

    for (int i = 0; i < seed % 97; i++)
      void'(random32());
    choose_hot_rows(6 + random_below(20));
    ready_mode = 1;
    response_min_latency = 1;
    response_max_latency = 2 + random_below(40);
    set_wq_capacity(8 + random_below(56));
    wq_drain_percent = 40 + random_below(60);
    inject_single_percent = 5;
    snoop_noise_percent = 10;
    store_snoop_kind_percent_invalidate = 40;
    traffic_notify_percent = 3 + random_below(10);
    traffic_noise_update_percent = random_below(20);
    core_reset_at = 1500 + random_below(2000);
    fab_reset_at = 500 + random_below(4000);
    poll_on = 1'b1;
    fork
      poll_status();
    join_none

    case_begin("mixed_traffic");
    fork
      traffic(6000);
      begin
        core_cycles(fab_reset_at);
        fabric_reset(8 + random_below(4));
      end
      begin
        core_cycles(core_reset_at);
        channel_reset(16 + random_below(8));
      end
      begin
        for (int i = 0; i < 30; i++) begin
          core_cycles(200);
          wq_credit_gate = chance(80);
        end
        wq_credit_gate = 1'b1;
      end
    join
    poll_on = 1'b0;
    inject_single_percent = 0;
    snoop_noise_percent = 0;
    traffic_noise_update_percent = 0;
    case_end();
    fab_cycles(60);
    final_checks();
  endtask

  // run

  initial begin : run
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) << 20);
    state_fault_active = $value$plusargs("state_fault_slot=%d", state_fault_slot) &&
                         $value$plusargs("state_fault_bit=%d", state_fault_bit);
    clear_llc();
    clear_memory();
    clear_set_state();
    for (int id = 0; id < ENTRIES; id++)
      harvest[id] = '{default: 0};
    if (hsiao_table_faults() != 0)
      fail("the SEC-DED table breaks the code's stated properties");

    power_on();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "races": test_races();
      "credits": test_credits();
      "rows": test_rows();
      "updates": test_updates();
      "ecc": test_ecc();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "both_resets": test_both_resets();
      "ahb": test_ahb();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  function automatic void finish_run();
    if (repeats_after_reset > 0)
      $display("%0d lines handed off again after a channel reset cut off their done reports", repeats_after_reset);
    $display("%0d core cycles, %0d probes, %0d lines, %0d errors", now, count_probes, count_lines, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin : watchdog
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end


endmodule
