// Estimator top-level testbench

`timescale 1ns / 1ps

`ifndef VCE_TONES
`define VCE_TONES 32
`endif

module vce_tb #(parameter int TONES = `VCE_TONES);
  import vce_model_pkg::*;

  // Window sizes
  localparam int TONE_BITS = $clog2(TONES);
  localparam int GROUP_BITS = TONE_BITS - 3;
  localparam int ADDRESS_BITS = TONE_BITS + 4;
  localparam int WORDS = 16 * TONES;
  localparam int PASS_BEATS = 128 * TONES;
  localparam int VICTIM_LSB = 3 + TONE_BITS;
  localparam bit [31:0] COUNT_MASK = TONES == 32 ? 32'h3FF : 32'h1FFF;

  int tone_count = TONES;
  int group_count = TONES / 8;
  int word_count = WORDS;

  // Register addresses
  localparam bit [11:0] CAP = 12'h000;
  localparam bit [11:0] CMD = 12'h004;
  localparam bit [11:0] STATUS = 12'h008;
  localparam bit [11:0] IRQ_STATUS = 12'h00C;
  localparam bit [11:0] IRQ_ENABLE = 12'h010;
  localparam bit [11:0] REPORTS = 12'h014;
  localparam bit [11:0] WINDOW = 12'h018;
  localparam bit [11:0] COUNT = 12'h01C;
  localparam bit [11:0] SEED = 12'h100;
  localparam bit [11:0] ROW = 12'h140;
  localparam bit [11:0] RECIP = 12'h180;

  localparam int KIND_RO = 0;
  localparam int KIND_WO = 1;
  localparam int KIND_RW = 3;
  localparam int KIND_DATAPATH = 4;
  localparam int REGISTER_COUNT = 56;

  localparam int STATE_IDLE = 0;
  localparam int STATE_CLEAR = 1;
  localparam int STATE_ACCUM = 2;
  localparam int STATE_PASS = 4;
  localparam int STATE_BIST = 5;

  localparam real HCLK_PERIOD = 20.0;
  localparam real RESET_LENGTH = 80.0;
  localparam int SWEEP_CYCLES = WORDS;

  // The pilot walk takes at most 551 cycles at 32 tones and 839 at 64, and runs beside the sweep
  localparam int WALK_CYCLES = 256 + 15 + 8 * (TONES - 1) + TONES;
  localparam int ACCUM_LIMIT = (WALK_CYCLES > SWEEP_CYCLES ? WALK_CYCLES : SWEEP_CYCLES) + 49;

  localparam int ACTION_BIST = 0;
  localparam int ACTION_BEAT = 1;

  // Ports
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire [47:0] est_data;
  wire [15:0] est_tag;
  wire est_valid;
  logic est_ready = 1'b0;
  logic [127:0] err_data = '0;
  logic [3:0] err_victim = '0;
  logic [GROUP_BITS - 1:0] err_tone = '0;
  logic [4:0] err_sym = '0;
  logic [2:0] err_scale = '0;
  logic err_last = 1'b0;
  logic err_valid = 1'b0;
  wire err_ready;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = 2'b00;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'b010;
  logic [2:0] ahb_burst = 3'b000;
  logic [3:0] ahb_prot = 4'b0011;
  logic ahb_mastlock = 1'b0;
  wire ahb_ready;
  logic [31:0] ahb_wdata = '0;
  wire [31:0] ahb_rdata;
  wire ahb_readyout;
  wire ahb_resp;
  wire ahb_irq;
  logic bist_en = 1'b0;
  wire bist_ready;
  logic [2:0] bist_sel = '0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [ADDRESS_BITS - 1:0] bist_addr = '0;
  logic [7:0] bist_din = '0;
  logic [7:0] bist_bm = '0;
  wire [63:0] bist_dout;

  // Return HREADY at the falling edge of hclk, as the fabric's multiplexer does after its delay.
  // A zero-delay loop from ahb_readyout would change ahb_ready at the rising edge that samples it.
  logic readyout_seen = 1'b1;
  logic other_slave_wait = 1'b0;

  always @(negedge hclk)
    readyout_seen <= ahb_readyout;

  assign ahb_ready = readyout_seen & ~other_slave_wait;

  vce dut (.*);

  // Values for the ports that the bench's steps drive
  logic rst_core_n_drive = 1'b1;
  logic hresetn_drive = 1'b1;
  logic scan_mode_drive = 1'b0;
  logic ahb_sel_drive = 1'b0;
  logic [11:0] ahb_addr_drive = '0;
  logic [1:0] ahb_trans_drive = 2'b00;
  logic ahb_write_drive = 1'b0;
  logic [2:0] ahb_size_drive = 3'b010;
  logic [2:0] ahb_burst_drive = 3'b000;
  logic [3:0] ahb_prot_drive = 4'b0011;
  logic ahb_mastlock_drive = 1'b0;
  logic [31:0] ahb_wdata_drive = '0;
  logic other_slave_wait_drive = 1'b0;
  logic bist_en_drive = 1'b0;
  logic [2:0] bist_sel_drive = '0;
  logic bist_men_drive = 1'b0;
  logic bist_wen_drive = 1'b0;
  logic bist_ren_drive = 1'b0;
  logic [ADDRESS_BITS - 1:0] bist_addr_drive = '0;
  logic [7:0] bist_din_drive = '0;
  logic [7:0] bist_bm_drive = '0;
  event ports_changed;

  // Copy them to the ports in a module process. Verilator does not re-evaluate the design when a
  // class task writes its inputs in a time step in which no module process runs.
  always @(ports_changed) begin
    rst_core_n = rst_core_n_drive;
    hresetn = hresetn_drive;
    scan_mode = scan_mode_drive;
    ahb_sel = ahb_sel_drive;
    ahb_addr = ahb_addr_drive;
    ahb_trans = ahb_trans_drive;
    ahb_write = ahb_write_drive;
    ahb_size = ahb_size_drive;
    ahb_burst = ahb_burst_drive;
    ahb_prot = ahb_prot_drive;
    ahb_mastlock = ahb_mastlock_drive;
    ahb_wdata = ahb_wdata_drive;
    other_slave_wait = other_slave_wait_drive;
    bist_en = bist_en_drive;
    bist_sel = bist_sel_drive;
    bist_men = bist_men_drive;
    bist_wen = bist_wen_drive;
    bist_ren = bist_ren_drive;
    bist_addr = bist_addr_drive;
    bist_din = bist_din_drive;
    bist_bm = bist_bm_drive;
  end

  // Clocks
  real core_period = 8.333;
  realtime hclk_rise_time = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.7;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge hclk)
    hclk_rise_time = $realtime;

  clocking core_cb @(posedge clk_core);
    default input #1step;
    input rst_core_n, scan_mode, err_valid, err_ready, est_valid, est_ready, est_data, est_tag;
    input bist_en, bist_ready, bist_dout, bist_men, bist_wen, bist_ren, bist_sel, bist_addr, bist_din, bist_bm;
  endclocking

  clocking ahb_cb @(posedge hclk);
    default input #1step;
    input hresetn, ahb_ready, ahb_readyout, ahb_resp, ahb_rdata, ahb_irq;
  endclocking

  // Run control
  string test_name = "workload";
  string part_name = "all";
  int unsigned run_seed = 1;
  int errors = 0;
  bit checks_armed = 1'b0;
  longint unsigned core_cycle = 0;
  realtime core_edge_time = 0;
  realtime core_edge_period = 8.333;
  realtime core_release_time = 0;
  int lanes = 2;
  vce_model #(TONES) model;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s: %s (core cycle %0d, %0t)", test_name, message, core_cycle, $realtime);
    if (errors >= 12)
      $fatal(1, $sformatf("BENCH FAIL: %s: stopped after %0d errors", test_name, errors));
  endfunction

  // End the run at once, with a failing exit status in every simulator
  function automatic void fatal(string message);
    $display("BENCH FAIL: %s: %s (core cycle %0d, %0t)", test_name, message, core_cycle, $realtime);
    $fatal(1, $sformatf("BENCH FAIL: %s: stopped", test_name));
  endfunction

  function automatic void note(string message);
    $display("bench: %s: %s", test_name, message);
  endfunction

  // Random numbers of the bench's own, the same in every simulator
  bit [31:0] random_state = 32'h2545_F491;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // Register table and shadow values
  bit [31:0] register_table [4 * REGISTER_COUNT];
  int register_count = REGISTER_COUNT;
  bit [31:0] shadow [bit [11:0]];
  int register_kind [bit [11:0]];
  bit [31:0] register_mask [bit [11:0]];
  bit [31:0] register_reset [bit [11:0]];
  bit [11:0] register_addresses [$];

  function automatic string register_name(bit [11:0] address);
    case (address)
      CAP: return "CAP";
      CMD: return "CMD";
      STATUS: return "STATUS";
      IRQ_STATUS: return "IRQ_STATUS";
      IRQ_ENABLE: return "IRQ_ENABLE";
      REPORTS: return "REPORTS";
      WINDOW: return "WINDOW";
      COUNT: return "COUNT";
      default: ;
    endcase
    if (address >= SEED && address < SEED + 64)
      return $sformatf("SEED %0d", (address - SEED) / 4);
    if (address >= ROW && address < ROW + 64)
      return $sformatf("ROW %0d", (address - ROW) / 4);
    if (address >= RECIP && address < RECIP + 64)
      return $sformatf("RECIP %0d", (address - RECIP) / 4);
    return $sformatf("address %03h", address);
  endfunction

  function automatic void load_register_table();
    foreach (register_table[index])
      register_table[index] = '1;
    $readmemh("tests/cases/registers.hex", register_table);
    for (int index = 0; index < register_count; index++) begin
      bit [11:0] address = register_table[4 * index][11:0];
      if (register_table[4 * index + 3] == '1)
        fatal("tests/cases/registers.hex is missing or short");
      register_addresses.push_back(address);
      register_kind[address] = int'(register_table[4 * index + 1]);
      register_reset[address] = register_table[4 * index + 2];
      register_mask[address] = register_table[4 * index + 3];
    end
    if (register_addresses[0] != CAP || register_addresses[REGISTER_COUNT - 1] != RECIP + 60)
      fatal("tests/cases/registers.hex does not hold the register map");

    // Widen the table for a 64-tone window: CAP gives the tone count, REPORTS has 13 bits
    if (TONES != 32) begin
      register_reset[CAP] |= 32'(TONES) << 16;
      register_mask[REPORTS] = COUNT_MASK;
    end
  endfunction

  // Set the shadow to the values after rst_core_n
  function automatic void reset_shadow();
    foreach (register_addresses[index])
      shadow[register_addresses[index]] = register_reset[register_addresses[index]];
  endfunction

  function automatic void update_shadow(bit [11:0] address, bit [31:0] value);
    if (!register_kind.exists(address))
      return;
    if (register_kind[address] == KIND_RW || register_kind[address] == KIND_DATAPATH)
      shadow[address] = value & register_mask[address];
  endfunction

  // Ingress state
  ingress_beat_t ingress_queue [$];
  ingress_beat_t ingress_current;
  bit ingress_holding = 1'b0;
  int ingress_gap_percent = 0;
  bit ingress_closed = 1'b1;
  bit accepted_last_edge = 1'b0;
  int unsigned reports_limit = 512;
  int unsigned reports_seen = 0;
  bit report_open = 1'b0;
  bit end_requested = 1'b0;
  int unsigned period_beats = 0;
  longint unsigned last_accept_cycle = 0;
  longint unsigned interval_sum = 0;
  int unsigned interval_min = 0;
  int unsigned interval_max = 0;
  bit bist_abort_armed = 1'b0;
  longint unsigned bist_rise_cycle = 0;
  bit count_cleared = 1'b1;
  int unsigned held_count = 0;
  bit accum_watch = 1'b0;
  longint unsigned sweep_end_earliest = 0;
  longint unsigned accum_deadline = 0;

  // Egress state
  egress_beat_t egress_expected [$];
  bit pass_owed = 1'b0;
  int egress_stall_percent = 0;
  bit egress_hold_low = 1'b0;
  int unsigned passes_done = 0;
  int unsigned pass_beats_seen = 0;
  int unsigned pass_mismatches = 0;
  int unsigned saturated_beats = 0;
  bit egress_waiting = 1'b0;
  bit egress_taken_last_edge = 1'b0;
  egress_beat_t egress_previous;
  longint unsigned pass_first_cycle = 0;
  longint unsigned pass_last_cycle = 0;
  bit core_reset_since_edge = 1'b0;
  int probe_victim = -1;
  int probe_re [LINES][TONES];
  int probe_im [LINES][TONES];

  // BIST state
  typedef struct {
    longint unsigned due;
    bit [63:0] word;
  } bist_read_t;

  bit [63:0] bist_memory [BANKS][WORDS];
  bist_read_t bist_reads [$];
  bit bist_dout_known = 1'b0;
  bit [63:0] bist_dout_expected = '0;
  longint unsigned bist_ready_allowed = '1;
  int unsigned bist_en_low_edges = 0;
  int unsigned bist_fall_latency = 0;
  bit bist_ready_previous = 1'b0;
  int unsigned bist_reads_checked = 0;

  // Edges that register bist_en high or low, and the last edge at which err_ready fell
  longint unsigned bist_en_high_edge = 0;
  longint unsigned bist_en_low_edge = 0;
  longint unsigned err_ready_fall_edge = 0;
  bit bist_en_sampled = 1'b0;
  bit err_ready_sampled = 1'b0;

  // Accept a beat into the model
  function automatic void take_beat(ingress_beat_t beat);
    if (period_beats > 0) begin
      int unsigned interval = int'(core_cycle - last_accept_cycle);
      interval_sum += interval;
      if (period_beats == 1 || interval < interval_min)
        interval_min = interval;
      if (interval > interval_max)
        interval_max = interval;
    end
    last_accept_cycle = core_cycle;
    period_beats++;
    model.add_beat(beat);
    report_open = !beat.last;
    if (beat.last) begin
      reports_seen++;
      if ((reports_limit != 0 && reports_seen == reports_limit) || end_requested)
        ingress_closed = 1'b1;
    end
  endfunction

  // Compare one egress beat with the model
  function automatic void check_egress(egress_beat_t seen);
    egress_beat_t expected;
    if (egress_expected.size() == 0) begin
      if (!pass_owed) begin
        fail($sformatf("egress beat outside a pass (tag %04h)", seen.tag));
        return;
      end
      model.build_pass(egress_expected);
      pass_first_cycle = core_cycle;
      pass_beats_seen = 0;
      pass_mismatches = 0;
      saturated_beats = 0;
    end
    expected = egress_expected.pop_front();
    pass_beats_seen++;
    if (expected.tag[15])
      saturated_beats++;
    if (seen !== expected) begin
      pass_mismatches++;
      if (pass_mismatches <= 4)
        fail($sformatf("egress beat %0d (bank %0d, victim %0d, tone %0d, pair %0d): data %012h tag %04h, model %012h tag %04h",
                       pass_beats_seen - 1, expected.tag[5:3], expected.tag[VICTIM_LSB +: 4], expected.tag[3 +: TONE_BITS],
                       expected.tag[2:0], seen.data, seen.tag, expected.data, expected.tag));
    end
    if (probe_victim >= 0 && expected.tag[VICTIM_LSB +: 4] == 4'(probe_victim)) begin
      for (int half = 0; half < 2; half++) begin
        int line = 2 * expected.tag[2:0] + half;
        probe_re[line][expected.tag[3 +: TONE_BITS]] = int'($signed(seen.data[24 * half +: 12]));
        probe_im[line][expected.tag[3 +: TONE_BITS]] = int'($signed(seen.data[24 * half + 12 +: 12]));
      end
    end
    if (expected.tag[14]) begin
      pass_last_cycle = core_cycle;
      model.pass_ended();
      pass_owed = 1'b0;
      passes_done++;
      if (bist_en)
        bist_ready_allowed = core_cycle + 1;
      if (pass_mismatches > 0)
        fail($sformatf("pass %0d: %0d of %0d egress beats differ from the model", passes_done, pass_mismatches, PASS_BEATS));
      else
        note($sformatf("pass %0d: %0d egress beats match the model, %0d with the saturation bit",
                       passes_done, PASS_BEATS, saturated_beats));
    end
  endfunction

  // Check the BIST port at an edge
  function automatic void check_bist_edge();
    while (bist_reads.size() > 0 && bist_reads[0].due <= core_cycle) begin
      bist_read_t read = bist_reads.pop_front();
      bist_dout_expected = read.word;
      bist_dout_known = 1'b1;
      bist_reads_checked++;
    end
    if (bist_dout_known && core_cb.bist_dout !== bist_dout_expected)
      fail($sformatf("bist_dout %016h, expected %016h", core_cb.bist_dout, bist_dout_expected));

    if (core_cb.bist_ready && !bist_ready_previous && core_cycle < bist_ready_allowed)
      fail("bist_ready rose before the banks, the pass and the sweep were idle");
    if (core_cb.bist_en)
      bist_en_low_edges = 0;
    else
      bist_en_low_edges++;
    if (core_cb.bist_ready && bist_en_low_edges >= 3)
      fail("bist_ready still high two cycles after bist_en fell");
    if (bist_ready_previous && !core_cb.bist_ready)
      bist_fall_latency = bist_en_low_edges;
    bist_ready_previous = core_cb.bist_ready;

    if (core_cb.bist_ready && core_cb.bist_men && core_cb.scan_mode) begin
      // The SRAMs are deselected, so a read brings no new word
      if (core_cb.bist_ren)
        bist_dout_known = 1'b0;
    end
    else if (core_cb.bist_ready && core_cb.bist_men) begin
      bit [63:0] din = {8{core_cb.bist_din}};
      bit [63:0] mask = {8{core_cb.bist_bm}};
      if (core_cb.bist_wen)
        bist_memory[core_cb.bist_sel][core_cb.bist_addr] =
          (bist_memory[core_cb.bist_sel][core_cb.bist_addr] & ~mask) | (din & mask);
      if (core_cb.bist_ren) begin
        bist_read_t read;
        read.due = core_cycle + 7;
        read.word = bist_memory[core_cb.bist_sel][core_cb.bist_addr];
        bist_reads.push_back(read);
      end
    end
  endfunction

  // Check the core-side ports at every clk_core edge
  initial begin : core_monitor
    forever begin
      @(core_cb);
      core_cycle++;
      core_edge_period = $realtime - core_edge_time;
      core_edge_time = $realtime;

      // Note the edges at which bist_en and err_ready change
      if (core_cb.bist_en === 1'b1 && !bist_en_sampled)
        bist_en_high_edge = core_cycle;
      if (core_cb.bist_en === 1'b0 && bist_en_sampled)
        bist_en_low_edge = core_cycle;
      if (core_cb.err_ready === 1'b0 && err_ready_sampled)
        err_ready_fall_edge = core_cycle - 1;
      bist_en_sampled = core_cb.bist_en === 1'b1;
      err_ready_sampled = core_cb.err_ready === 1'b1;
      if (checks_armed) begin
        bit accepted;
        accepted = core_cb.err_valid && core_cb.err_ready;

        // ACCUM after a START, once the sweep and the walk have ended
        if (accum_watch && core_cb.err_ready) begin
          if (core_cycle < sweep_end_earliest)
            fail($sformatf("err_ready high %0d cycles after the START's address phase, before its sweep could end",
                           core_cycle + SWEEP_CYCLES - sweep_end_earliest));
          accum_watch = 1'b0;
        end
        else if (accum_watch && core_cycle > accum_deadline) begin
          fail($sformatf("err_ready still low %0d cycles after START", ACCUM_LIMIT));
          accum_watch = 1'b0;
        end

        // Ingress handshake
        if (accepted_last_edge && core_cb.err_ready)
          fail("err_ready high in the cycle after an acceptance");
        if (ingress_closed && core_cb.err_ready)
          fail("err_ready high while the ingress must be closed");
        if (accepted) begin
          if (!ingress_holding)
            fail("a beat was accepted with no beat offered");
          else
            take_beat(ingress_current);
          ingress_holding = 1'b0;
        end
        accepted_last_edge = accepted;
        if (bist_abort_armed && core_cycle >= bist_rise_cycle + 1) begin
          ingress_closed = 1'b1;
          bist_abort_armed = 1'b0;
        end

        // Egress handshake
        if (egress_waiting && !core_reset_since_edge)
          if (!core_cb.est_valid || {core_cb.est_data, core_cb.est_tag} !== egress_previous)
            fail("est_valid, est_data or est_tag changed while est_ready was low");
        if (core_cb.est_valid && !(pass_owed && ingress_closed) && egress_expected.size() == 0)
          fail("est_valid high outside a pass");
        if (egress_taken_last_edge && core_cb.est_valid)
          fail("est_valid high in the cycle after an egress beat was taken");
        if (core_cb.est_valid && core_cb.est_ready)
          check_egress({core_cb.est_data, core_cb.est_tag});
        egress_taken_last_edge = core_cb.est_valid && core_cb.est_ready;
        egress_waiting = core_cb.est_valid && !core_cb.est_ready;
        egress_previous = {core_cb.est_data, core_cb.est_tag};

        check_bist_edge();
      end
      core_reset_since_edge = 1'b0;
    end
  end

  // Offer ingress beats at the falling edge
  initial begin : ingress_driver
    forever begin
      @(negedge clk_core);
      if (!ingress_holding && ingress_queue.size() > 0 && random_below(100) >= ingress_gap_percent) begin
        ingress_current = ingress_queue.pop_front();
        ingress_holding = 1'b1;
      end
      err_valid = ingress_holding;
      if (ingress_holding) begin
        err_victim = ingress_current.victim;
        err_tone = GROUP_BITS'(ingress_current.group);
        err_sym = ingress_current.symbol;
        err_scale = ingress_current.scale;
        err_last = ingress_current.last;
        err_data = ingress_current.data;
      end
      else if (random_below(4) == 0) begin
        err_victim = 4'(random_word());
        err_tone = GROUP_BITS'(random_word());
        err_sym = 5'(random_word());
        err_scale = 3'(random_word());
        err_last = random_word() > 32'h8000_0000;
        err_data = {random_word(), random_word(), random_word(), random_word()};
      end
    end
  end

  // Drive est_ready at the falling edge
  initial begin : egress_driver
    forever begin
      @(negedge clk_core);
      est_ready = !egress_hold_low && random_below(100) >= egress_stall_percent;
    end
  end

  // Check the hclk-side outputs during hresetn
  initial begin : ahb_monitor
    forever begin
      @(ahb_cb);
      if (checks_armed && !ahb_cb.hresetn) begin
        if (ahb_cb.ahb_readyout !== 1'b1)
          fail("ahb_readyout low during hresetn");
        if (ahb_cb.ahb_irq !== 1'b0)
          fail("ahb_irq high during hresetn");
      end
    end
  end

  // AHB-Lite transfers
  typedef enum int {RESP_OKAY, RESP_ERROR, RESP_ABANDONED} ahb_result_t;

  bit ahb_busy = 1'b0;
  realtime ahb_address_time = 0;
  longint unsigned ahb_address_cycle = 0;
  realtime ahb_complete_time = 0;
  bit [11:0] vector_table [44];
  bit [11:0] window_vectors [12 * (3 + TONES)];

  // Keep the bench's steps in a class, because Verilator copies a module task into every caller
  class vce_bench;

    static function automatic void apply_ports();
      -> ports_changed;
    endfunction

    // Beats and reports
    static function automatic ingress_beat_t make_beat(int victim, int group, int symbol, int scale, bit last, bit [127:0] data);
      ingress_beat_t beat;
      beat.victim = 4'(victim);
      beat.group = 3'(group);
      beat.symbol = 5'(symbol);
      beat.scale = 3'(scale);
      beat.last = last;
      beat.data = data;
      return beat;
    endfunction

    // Draw samples with parts in -limit to limit - 1
    static function automatic bit [127:0] random_samples(int limit);
      bit [127:0] data;
      for (int part = 0; part < 16; part++)
        data[8 * part +: 8] = 8'(random_between(-limit, limit - 1));
      return data;
    endfunction

    // Draw samples at the rails
    static function automatic bit [127:0] extreme_samples();
      bit [127:0] data;
      for (int part = 0; part < 16; part++)
        data[8 * part +: 8] = random_below(2) ? 8'h7F : 8'h80;
      return data;
    endfunction

    static function automatic bit [127:0] repeated_sample(int re, int im);
      bit [127:0] data;
      for (int sample = 0; sample < sample_count; sample++)
        data[16 * sample +: 16] = {8'(im), 8'(re)};
      return data;
    endfunction

    // Queue a report of random tones
    static function automatic void queue_report(int victim, int symbol, int scale, int beats, int limit);
      for (int beat = 0; beat < beats; beat++) begin
        bit [127:0] data = limit > 0 ? random_samples(limit) : extreme_samples();
        ingress_queue.push_back(make_beat(victim, random_below(group_count), symbol, scale, beat == beats - 1, data));
      end
    endfunction

    // Count the reports in the queue and the held beat
    static function automatic int unsigned queued_reports();
      int unsigned count = 0;
      if (ingress_holding && ingress_current.last)
        count++;
      foreach (ingress_queue[index])
        if (ingress_queue[index].last)
          count++;
      return count;
    endfunction

    // AHB-Lite master
    static function automatic void ahb_bus_idle();
      bit [31:0] noise = random_word();
      ahb_sel_drive = noise[0];
      ahb_trans_drive = 2'b00;
      ahb_addr_drive = noise[13:2];
      ahb_write_drive = noise[1];
      ahb_size_drive = 3'b010;
      apply_ports();
    endfunction

    static function automatic string result_name(ahb_result_t result);
      case (result)
        RESP_OKAY: return "OKAY";
        RESP_ERROR: return "ERROR";
        default: return "abandoned";
      endcase
    endfunction

    // Run one transfer, driving at falling edges of hclk
    static task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata, input bit [2:0] size,
                                input bit drive_now, output bit [31:0] rdata, output ahb_result_t result);
      int unsigned cycles = 0;
      bit error_started = 1'b0;
      rdata = '0;
      result = RESP_ABANDONED;
      if (!drive_now)
        @(negedge hclk);
      ahb_sel_drive = 1'b1;
      ahb_trans_drive = 2'b10;
      ahb_addr_drive = address;
      ahb_write_drive = write;
      ahb_size_drive = size;
      ahb_burst_drive = 3'b000;
      ahb_prot_drive = 4'b0011;
      ahb_mastlock_drive = 1'b0;
      apply_ports();

      // Wait for the address phase
      forever begin
        @(ahb_cb);
        if (!ahb_cb.hresetn) begin
          ahb_bus_idle();
          return;
        end
        if (ahb_cb.ahb_ready)
          break;
        if (++cycles > 64)
          fatal($sformatf("address phase of %s never taken", register_name(address)));
      end
      ahb_address_time = $realtime;
      ahb_address_cycle = core_cycle;

      // Wait for the end of the data phase
      @(negedge hclk);
      ahb_bus_idle();
      ahb_wdata_drive = write ? wdata : random_word();
      apply_ports();
      cycles = 0;
      forever begin
        @(ahb_cb);
        if (!ahb_cb.hresetn) begin
          result = RESP_ABANDONED;
          break;
        end
        if (ahb_cb.ahb_readyout) begin
          result = ahb_cb.ahb_resp ? RESP_ERROR : RESP_OKAY;
          if (ahb_cb.ahb_resp && !error_started)
            fail($sformatf("ERROR response to %s without its first cycle", register_name(address)));
          rdata = ahb_cb.ahb_rdata;
          break;
        end
        if (error_started)
          fail($sformatf("ERROR response to %s longer than two cycles", register_name(address)));
        error_started = ahb_cb.ahb_resp;
        if (++cycles > 200)
          fatal($sformatf("data phase of %s never ended", register_name(address)));
      end
      ahb_complete_time = $realtime;
    endtask

    static task automatic ahb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output ahb_result_t result,
                              input bit [2:0] size = 3'b010, input bit drive_now = 1'b0);
      while (ahb_busy)
        @(negedge hclk);
      ahb_busy = 1'b1;
      ahb_transfer(write, address, wdata, size, drive_now, rdata, result);
      ahb_busy = 1'b0;
    endtask

    static task automatic write_register(bit [11:0] address, bit [31:0] value, ahb_result_t expected = RESP_OKAY);
      bit [31:0] unused;
      ahb_result_t result;
      ahb_access(1'b1, address, value, unused, result);
      if (result != expected)
        fail($sformatf("write of %08h to %s ended %s, expected %s", value, register_name(address),
                       result_name(result), result_name(expected)));
      if (result == RESP_OKAY)
        update_shadow(address, value);
    endtask

    static task automatic read_register(bit [11:0] address, output bit [31:0] value);
      ahb_result_t result;
      ahb_access(1'b0, address, '0, value, result);
      if (result != RESP_OKAY)
        fail($sformatf("read of %s ended %s", register_name(address), result_name(result)));
    endtask

    static task automatic expect_register(bit [11:0] address, bit [31:0] expected, string label);
      bit [31:0] value;
      read_register(address, value);
      if (value !== expected)
        fail($sformatf("%s: %s reads %08h, expected %08h", label, register_name(address), value, expected));
    endtask

    static task automatic read_state(output int state);
      bit [31:0] value;
      read_register(STATUS, value);
      state = int'(value[2:0]);
    endtask

    static task automatic wait_state(int state, int unsigned limit_cycles, string label);
      int current;
      longint unsigned start = core_cycle;
      forever begin
        read_state(current);
        if (current == state)
          return;
        if (core_cycle - start > limit_cycles)
          fatal($sformatf("%s: STATUS.state stayed %0d, expected %0d", label, current, state));
        repeat (8) @(posedge hclk);
      end
    endtask

    // Compare every register that holds a known value
    static task automatic compare_registers(string label, bit with_status);
      foreach (register_addresses[index]) begin
        bit [11:0] address = register_addresses[index];
        int kind = register_kind[address];
        if (kind == KIND_RW || kind == KIND_DATAPATH || kind == KIND_WO || address == CAP)
          expect_register(address, kind == KIND_WO ? 32'h0 : shadow[address], label);
        else if (with_status)
          expect_register(address, register_reset[address], label);
      end
    endtask

    static task automatic check_irq(bit expected, string label);
      repeat (4) @(posedge hclk);
      if (ahb_irq !== expected)
        fail($sformatf("%s: ahb_irq is %b, expected %b", label, ahb_irq, expected));
    endtask

    // Resets
    static task automatic core_reset_asserted();
      rst_core_n_drive = 1'b0;
      apply_ports();
      core_reset_since_edge = 1'b1;
      ingress_closed = 1'b1;
      pass_owed = 1'b0;
      egress_expected.delete();
      egress_waiting = 1'b0;
      report_open = 1'b0;
      end_requested = 1'b0;
      bist_abort_armed = 1'b0;
      count_cleared = 1'b1;
      accum_watch = 1'b0;
      bist_reads.delete();
      bist_dout_known = 1'b0;
      model.core_reset();
      reset_shadow();
      #0.5;
      if (checks_armed && (err_ready !== 1'b0 || est_valid !== 1'b0))
        fail($sformatf("err_ready %b and est_valid %b not low at once in rst_core_n", err_ready, est_valid));
    endtask

    static task automatic pulse_core_reset(real length = RESET_LENGTH);
      core_reset_asserted();
      #(length - 0.5);
      rst_core_n_drive = 1'b1;
      apply_ports();
      core_release_time = $realtime;
    endtask

    // Hold hresetn for the minimum and release it at a falling edge of hclk
    static task automatic pulse_ahb_reset(real length = RESET_LENGTH);
      realtime start = $realtime;
      hresetn_drive = 1'b0;
      apply_ports();
      ahb_bus_idle();
      #0.5;
      if (checks_armed && ahb_readyout !== 1'b1)
        fail("ahb_readyout not high at once in hresetn");
      while ($realtime - start < length)
        @(negedge hclk);
      hresetn_drive = 1'b1;
      apply_ports();
    endtask

    // Release both resets and wait for IDLE
    static task automatic wait_core_ready(string label);
      bit [31:0] value;
      ahb_result_t result;
      int errors_seen = 0;
      forever begin
        ahb_access(1'b0, STATUS, '0, value, result);
        if (result == RESP_OKAY)
          break;
        if (++errors_seen > 8)
          fatal($sformatf("%s: the slave still answers ERROR after the core's reset", label));
      end
      wait_state(STATE_IDLE, 4 * SWEEP_CYCLES, label);
    endtask

    // Periods
    static task automatic load_model_config();
      for (int line = 0; line < line_count; line++) begin
        model.seed[line] = shadow[SEED + 4 * line][10:0];
        model.row[line] = shadow[ROW + 4 * line][4:0];
        model.recip[line] = shadow[RECIP + 4 * line][15:0];
      end
      model.window_start = shadow[WINDOW][11:0];
      model.log2_decimation = shadow[WINDOW][18:16];
    endtask

    // Take the registers into the model, clear its sums and check the walk
    static task automatic prepare_period();
      int mismatches;
      load_model_config();
      model.start_period();
      mismatches = model.check_matrix_walk();
      if (mismatches != 0)
        fail($sformatf("model: matrix walk differs from the bit-serial walk at %0d tones", mismatches));
      reports_limit = shadow[REPORTS] & COUNT_MASK;
      held_count = count_cleared ? 0 : reports_seen;
      count_cleared = 1'b0;
      reports_seen = 0;
      report_open = 1'b0;
      end_requested = 1'b0;
      period_beats = 0;
      interval_sum = 0;
      interval_min = 0;
      interval_max = 0;
    endtask

    // Check COUNT, which keeps the last period's count during the sweep
    static task automatic expect_count(int unsigned reports, string label);
      expect_register(COUNT, {14'd0, 2'(model.periods_ended), 16'(reports & COUNT_MASK)}, label);
    endtask

    static task automatic issue_start();
      pass_owed = 1'b1;
      write_register(CMD, 32'h1);
      sweep_end_earliest = ahb_address_cycle + SWEEP_CYCLES;
      accum_deadline = core_cycle + ACCUM_LIMIT;
      accum_watch = 1'b1;
      ingress_closed = 1'b0;
      expect_count(held_count, "during the sweep of a START");
    endtask

    static task automatic wait_ingress_closed(int unsigned limit_cycles, string label);
      longint unsigned start = core_cycle;
      while (!ingress_closed) begin
        @(posedge clk_core);
        if (core_cycle - start > limit_cycles)
          fatal($sformatf("%s: %0d of %0d reports accepted after %0d cycles", label, reports_seen,
                          reports_limit, limit_cycles));
      end
    endtask

    static task automatic wait_pass(int unsigned target, int unsigned limit_cycles, string label);
      longint unsigned start = core_cycle;

      // Give a 64-tone pass, which is twice as long, twice the time
      limit_cycles = limit_cycles * TONES / 32;
      while (passes_done < target) begin
        @(posedge clk_core);
        if (core_cycle - start > limit_cycles)
          fatal($sformatf("%s: pass not ended after %0d cycles, %0d beats seen", label, limit_cycles, pass_beats_seen));
      end
    endtask

    // Check IDLE, done and COUNT after a pass and clear done
    static task automatic close_period(string label);
      bit [31:0] value;
      wait_state(STATE_IDLE, 200, label);
      read_register(IRQ_STATUS, value);
      if (value[0] !== 1'b1)
        fail($sformatf("%s: IRQ_STATUS.done not set after the pass", label));
      read_register(COUNT, value);
      if (value[17:16] !== 2'(model.periods_ended))
        fail($sformatf("%s: COUNT period number %0d, expected %0d", label, value[17:16], model.periods_ended % 4));
      write_register(IRQ_STATUS, 32'h1);
    endtask

    static task automatic finish_period(string label, int unsigned limit_cycles = 40000);
      wait_pass(passes_done + 1, limit_cycles, label);
      close_period(label);
    endtask

    static task automatic expect_status(int state, bit ready, string label);
      bit [31:0] value;
      read_register(STATUS, value);
      if (value[2:0] !== 3'(state) || value[4] !== ready)
        fail($sformatf("%s: STATUS %08h, expected state %0d and bist_ready %b", label, value, state, ready));
    endtask

    static function automatic void report_beat_spacing(string label);
      if (period_beats > 1)
        note($sformatf("%s: %0d beats accepted, %0d to %0d cycles apart", label, period_beats, interval_min, interval_max));
    endfunction

    // Write a random configuration, one register at a time
    static task automatic write_random_config(int reports);
      for (int line = 0; line < line_count; line++) begin
        write_register(SEED + 4 * line, random_below(8) == 0 ? 0 : random_word() & 32'h7FF);
        write_register(ROW + 4 * line, random_word() & 32'h1F);
        case (random_below(4))
          0: write_register(RECIP + 4 * line, random_word() & 32'hFFFF);
          1: write_register(RECIP + 4 * line, random_word() & 32'h0FFF);
          default: write_register(RECIP + 4 * line, random_word() & 32'h01FF);
        endcase
      end
      write_register(WINDOW, {13'd0, 3'(random_word()), 4'd0, 12'(random_word())});
      write_register(REPORTS, reports);
    endtask

    // Test: workload
    static task automatic test_workload();
      int channel_re [LINES][LINES][TONES];
      int channel_im [LINES][LINES][TONES];
      int period_length = LINES * 32 * group_count;
      int expected_cycles;
      int off_channel = 0;
      real beat_cycles;
      bit [31:0] capability;

      read_register(CAP, capability);
      lanes = int'(capability[3:0]);
      $display("FIGURE lanes %0d", lanes);
      if (lanes < 1 || lanes > 2)
        fail($sformatf("CAP.lanes is %0d", lanes));
      expected_cycles = 32 / (lanes < 1 ? 1 : lanes);

      // Draw a channel for every line pair and window tone
      for (int victim = 0; victim < line_count; victim++)
        for (int line = 0; line < line_count; line++)
          for (int k = 0; k < tone_count; k++) begin
            channel_re[victim][line][k] = random_between(-7, 7);
            channel_im[victim][line][k] = random_between(-7, 7);
          end

      // Build each victim's error from every line's pilot
      prepare_period();
      for (int symbol = 0; symbol < symbol_count; symbol++)
        for (int victim = 0; victim < line_count; victim++)
          for (int group = 0; group < group_count; group++) begin
            bit [127:0] data;
            for (int sample = 0; sample < sample_count; sample++) begin
              int k = 8 * group + sample;
              int error_re = 0;
              int error_im = 0;
              for (int line = 0; line < line_count; line++) begin
                int term_re;
                int term_im;
                rotate(channel_re[victim][line][k], channel_im[victim][line][k], model.quadrant[line][k], term_re, term_im);
                if (walsh_negative(model.row[line], 5'(symbol))) begin
                  term_re = -term_re;
                  term_im = -term_im;
                end
                error_re += term_re;
                error_im += term_im;
              end
              data[16 * sample +: 16] = {8'(error_im), 8'(error_re)};
            end
            ingress_queue.push_back(make_beat(victim, group, symbol, 0, group == group_count - 1, data));
          end
      note($sformatf("period 1: %0d beats of %0d victims x 32 symbols x %0d tone groups, err_valid held high",
                     ingress_queue.size(), LINES, group_count));
      ingress_gap_percent = 0;
      egress_stall_percent = 0;
      issue_start();

      wait_ingress_closed(period_length * 40 + 4000, "workload");
      note($sformatf("period 1: accepted %0d beats in %0d reports", period_beats, reports_seen));
      if (period_beats != period_length)
        fail($sformatf("%0d beats accepted, expected %0d", period_beats, period_length));
      beat_cycles = real'(interval_sum) / real'(period_beats - 1);
      $display("FIGURE beat_cycles %0.2f", beat_cycles);
      report_beat_spacing("period 1");
      if (interval_min != expected_cycles || interval_max != expected_cycles)
        fail($sformatf("beats accepted %0d to %0d cycles apart under a continuous err_valid, expected %0d",
                       interval_min, interval_max, expected_cycles));

      // Check the model's sums against the channel it was built from
      for (int victim = 0; victim < line_count; victim++)
        for (int line = 0; line < line_count; line++)
          for (int k = 0; k < tone_count; k++)
            if (model.sum_re[victim][line][k] != 32 * channel_re[victim][line][k] ||
                model.sum_im[victim][line][k] != 32 * channel_im[victim][line][k])
              off_channel++;
      if (off_channel != 0)
        fail($sformatf("model: %0d sums differ from 32 times the channel", off_channel));
      else
        note("model: every sum is 32 times its channel, so every estimate equals the channel");

      finish_period("workload");
      $display("FIGURE pass_cycles %0d", pass_last_cycle - pass_first_cycle + 2);
      if (pass_last_cycle - pass_first_cycle + 2 > 2 * PASS_BEATS)
        fail($sformatf("the pass took %0d cycles with est_ready high, expected %0d", pass_last_cycle - pass_first_cycle + 2,
                       2 * PASS_BEATS));
    endtask

    // Test: random gaps and back-pressure
    static task automatic test_random();
      for (int period = 1; period <= 2; period++) begin
        int reports = random_between(12, 28);
        write_random_config(reports);
        note($sformatf("period %0d: %0d reports, WINDOW %05h, gaps and back-pressure", period, reports, shadow[WINDOW]));
        prepare_period();
        for (int report = 0; report < reports; report++)
          queue_report(random_below(LINES), random_below(32), random_below(8), random_between(1, group_count), 128);
        ingress_gap_percent = random_between(20, 60);
        egress_stall_percent = random_between(20, 60);
        issue_start();

        // Poll COUNT while reports arrive, from the first report on
        while (!ingress_closed) begin
          bit [31:0] value;
          int unsigned reports_before = reports_seen;
          read_register(COUNT, value);
          if (reports_before > 0 && ((value & COUNT_MASK) < reports_before || (value & COUNT_MASK) > reports_seen))
            fail($sformatf("COUNT reads %0d while %0d to %0d reports were accepted", value & COUNT_MASK, reports_before,
                           reports_seen));
          repeat (random_between(1, 40)) @(posedge hclk);
        end
        report_beat_spacing($sformatf("period %0d", period));
        finish_period($sformatf("period %0d", period), 60000);
      end
      ingress_gap_percent = 0;
      egress_stall_percent = 0;
    endtask

    // Test: back-to-back one-beat reports for the same victim and tones
    static task automatic test_backtoback();
      int expected_cycles = 32 / lanes;
      int victim = random_below(LINES);
      int group = random_below(group_count);
      write_register(REPORTS, 48);
      prepare_period();
      for (int report = 0; report < 48; report++) begin
        int symbol = report < 16 ? report : random_below(32);
        if (report == 16) begin
          victim = (victim + 1) % LINES;
          group = (group + 1) % group_count;
        end
        ingress_queue.push_back(make_beat(victim, group, symbol, random_below(8), 1'b1, random_samples(128)));
      end
      note($sformatf("48 one-beat reports in runs of 16 for one victim and tone group, err_valid held high"));
      ingress_gap_percent = 0;
      issue_start();
      wait_ingress_closed(48 * 40 + 4000, "backtoback");
      report_beat_spacing("backtoback");
      if (interval_min != expected_cycles || interval_max != expected_cycles)
        fail($sformatf("one-beat reports accepted %0d to %0d cycles apart, expected %0d", interval_min, interval_max,
                       expected_cycles));
      finish_period("backtoback");
    endtask

    // Test: saturation, window extremes and the pilot vectors
    // Count the sums of victims 0 and 1 with a part at a rail
    static function automatic int sums_at_rail(int rail);
      int count = 0;
      for (int victim = 0; victim < 2; victim++)
        for (int line = 0; line < line_count; line++)
          for (int k = 0; k < tone_count; k++)
            if (model.sum_re[victim][line][k] == rail || model.sum_im[victim][line][k] == rail)
              count++;
      return count;
    endfunction

    static task automatic test_saturation();
      int window_count = 3;
      int window_starts [3] = '{0, 4095, 1000};
      int window_log2 [3] = '{0, 7, 5};
      bit [15:0] recips [11] = '{16'hFFFF, 16'h0800, 16'h0001, 16'h0000, 16'h0FFF, 16'h8000, 16'h0080, 16'h1000,
                                 16'h0800, 16'hFFFF, 16'h0C00};
      int vectors_checked = 0;

      // Check the model against the pilot table
      foreach (vector_table[index])
        vector_table[index] = '1;
      $readmemh("tests/cases/pilot_vectors.hex", vector_table);
      if (vector_table[43] == '1)
        fatal("tests/cases/pilot_vectors.hex is missing or short");
      for (int vector = 0; vector < 4; vector++) begin
        int tones [10] = '{0, 1, 2, 3, 4, 5, 6, 7, 1000, 4095};
        for (int index = 0; index < 10; index++)
          if (quadrant_at_tone(vector_table[11 * vector][10:0], tones[index]) != vector_table[11 * vector + 1 + index][1:0])
            fail($sformatf("model: seed %03h tone %0d gives q %0d, the table %0d", vector_table[11 * vector],
                           tones[index], quadrant_at_tone(vector_table[11 * vector][10:0], tones[index]),
                           vector_table[11 * vector + 1 + index]));
      end
      note("model: the four seeds of the pilot table give their vectors");

      // Take a wider window's turns from the vectors of every window tone
      if (TONES != 32) begin
        foreach (window_vectors[index])
          window_vectors[index] = '1;
        $readmemh($sformatf("tests/cases/pilot_vectors_%0d.hex", TONES), window_vectors);
        if (window_vectors[12 * (3 + TONES) - 1] == '1)
          fatal($sformatf("tests/cases/pilot_vectors_%0d.hex is missing or short", TONES));
        for (int row = 0; row < 12; row++)
          if (window_vectors[(3 + TONES) * row] != vector_table[11 * (row % 4)] ||
              window_vectors[(3 + TONES) * row + 1] != 12'(window_starts[row / 4]) ||
              window_vectors[(3 + TONES) * row + 2] != 12'(window_log2[row / 4]))
            fatal($sformatf("row %0d of tests/cases/pilot_vectors_%0d.hex is not the pilot table's seed %0d in window %0d",
                            row, TONES, row % 4, row / 4 + 1));
      end

      for (int period = 0; period < window_count; period++) begin
        // Put the table's seeds on lines 0 to 3 and seed zero on line 4
        for (int line = 0; line < line_count; line++) begin
          bit [10:0] seed_value = line < 4 ? vector_table[11 * line][10:0] : line == 4 ? 11'h000 : 11'(random_word());
          write_register(SEED + 4 * line, seed_value);
          write_register(ROW + 4 * line, random_word() & 32'h1F);
          write_register(RECIP + 4 * line, line <= 4 ? 16'h1000 : recips[(line + period) % 11]);
        end
        write_register(WINDOW, {13'd0, 3'(window_log2[period]), 4'd0, 12'(window_starts[period])});
        write_register(REPORTS, 17);
        note($sformatf("period %0d: window start %0d, log2 decimation %0d, scale 7 at the rails on victims 0 and 1",
                       period + 1, window_starts[period], window_log2[period]));
        prepare_period();
        if (TONES != 32)
          for (int line = 0; line < 4; line++)
            for (int k = 0; k < tone_count; k++)
              if (model.quadrant[line][k] != window_vectors[(3 + TONES) * (4 * period + line) + 3 + k][1:0])
                fail($sformatf("model: seed %03h tone %0d gives q %0d, the %0d-tone vectors %0d", model.seed[line],
                               model.window_tone(k), model.quadrant[line][k], TONES,
                               window_vectors[(3 + TONES) * (4 * period + line) + 3 + k]));

        // Saturate victims 0 and 1, keep victim 2 small and probe victim 3
        for (int report = 0; report < 6; report++) begin
          for (int group = 0; group < group_count; group++)
            ingress_queue.push_back(make_beat(0, group, report < 3 ? 0 : 31, 7, group == group_count - 1,
                                              repeated_sample(127, -128)));
          queue_report(1, random_below(32), 7, group_count, 0);
        end
        for (int report = 0; report < 4; report++)
          queue_report(2, random_below(32), random_below(8), random_between(1, group_count), 64);
        for (int group = 0; group < group_count; group++)
          ingress_queue.push_back(make_beat(3, group, 0, 0, group == group_count - 1, repeated_sample(5, 2)));
        probe_victim = 3;
        ingress_gap_percent = 10;
        egress_stall_percent = 10;
        issue_start();
        wait_ingress_closed(17 * group_count * 40 + 4000, "saturation");

        note($sformatf("period %0d: %0d sums with a part at +32767 and %0d at -32768", period + 1, sums_at_rail(32767),
                       sums_at_rail(-32768)));
        if (sums_at_rail(32767) == 0 || sums_at_rail(-32768) == 0)
          fail("the accumulator did not reach both rails");
        finish_period($sformatf("period %0d", period + 1));
        if (saturated_beats == 0 || saturated_beats == PASS_BEATS)
          fail($sformatf("period %0d: %0d beats with the saturation bit, expected some", period + 1, saturated_beats));

        // Read each rotation back from the probe's estimates
        for (int line = 0; line <= 4; line++)
          for (int k = 0; k < tone_count; k++) begin
            int tone = model.window_tone(k);
            int expected = -1;
            int seen = -1;
            int rotations_re [4] = '{5, 2, -5, -2};
            int rotations_im [4] = '{2, -5, -2, 5};
            if (line == 4)
              expected = 0;
            else if (TONES != 32)
              expected = window_vectors[(3 + TONES) * (4 * period + line) + 3 + k];
            else if (tone <= 7)
              expected = vector_table[11 * line + 1 + tone];
            else if (tone == 1000)
              expected = vector_table[11 * line + 9];
            else if (tone == 4095)
              expected = vector_table[11 * line + 10];
            if (expected < 0)
              continue;
            for (int q = 0; q < 4; q++)
              if (probe_re[line][k] == rotations_re[q] && probe_im[line][k] == rotations_im[q])
                seen = q;
            if (seen != expected)
              fail($sformatf("line %0d seed %03h tone %0d: estimate (%0d, %0d) gives q %0d, the table %0d", line,
                             model.seed[line], tone, probe_re[line][k], probe_im[line][k], seen, expected));
            vectors_checked++;
          end
        probe_victim = -1;
      end
      note($sformatf("pilot case: %0d table rotations read back through the estimates", vectors_checked));
      if (vectors_checked < (TONES == 32 ? 4 * 10 + 32 : window_count * 5 * TONES))
        fail($sformatf("only %0d table rotations were reached", vectors_checked));
      ingress_gap_percent = 0;
      egress_stall_percent = 0;
    endtask

    // Test: AHB-Lite register port
    static task automatic ahb_check_idle_transfer(bit [1:0] trans);
      @(negedge hclk);
      ahb_sel_drive = 1'b1;
      ahb_trans_drive = trans;
      ahb_addr_drive = SEED;
      ahb_write_drive = 1'b1;
      apply_ports();
      @(ahb_cb);
      if (!ahb_cb.ahb_ready)
        fail("HREADY low before an IDLE or BUSY transfer");
      @(negedge hclk);
      ahb_bus_idle();
      ahb_sel_drive = 1'b0;
      ahb_wdata_drive = 32'h0000_0555;
      apply_ports();
      @(ahb_cb);
      if (ahb_cb.ahb_readyout !== 1'b1 || ahb_cb.ahb_resp !== 1'b0)
        fail($sformatf("HTRANS %02b: readyout %b resp %b, expected a zero-wait OKAY", trans, ahb_cb.ahb_readyout,
                       ahb_cb.ahb_resp));
    endtask

    // Check that every write returns the register's value from before it
    static task automatic check_write_responses();
      int checked = 0;

      note("the response to every write must return the register's value from before it");
      foreach (register_addresses[index]) begin
        bit [11:0] address = register_addresses[index];
        bit [31:0] held;
        bit [31:0] response;
        ahb_result_t result;
        if (register_kind[address] == KIND_RW || register_kind[address] == KIND_DATAPATH) begin
          read_register(address, held);
          ahb_access(1'b1, address, ~held, response, result);
          if (result != RESP_OKAY)
            fail($sformatf("write of %s ended %s", register_name(address), result_name(result)));
          else
            update_shadow(address, ~held);
          if (response !== held)
            fail($sformatf("write of %s returned %08h, but the register held %08h", register_name(address),
                           response, held));
          checked++;
        end
      end
      note($sformatf("%0d write responses checked", checked));
      compare_registers("after the write responses", 1'b0);
    endtask

    static task automatic test_ahb();
      bit [11:0] unmapped [6] = '{12'h020, 12'h0FC, 12'h1C0, 12'h200, 12'h804, 12'hFFC};
      bit [31:0] value;
      bit [31:0] scratch;
      ahb_result_t result;
      int state;

      // Reset values
      note("reset values of every register");
      compare_registers("reset value", 1'b1);
      foreach (register_addresses[index])
        if (register_kind[register_addresses[index]] == KIND_RO && register_addresses[index] != CAP)
          expect_register(register_addresses[index], register_reset[register_addresses[index]], "reset value");

      // Read-write registers
      note("writes and reads of every read-write register");
      foreach (register_addresses[index]) begin
        bit [11:0] address = register_addresses[index];
        if (register_kind[address] == KIND_RW || register_kind[address] == KIND_DATAPATH) begin
          write_register(address, random_word());
          expect_register(address, shadow[address], "read back");
          write_register(address, ~shadow[address]);
          expect_register(address, shadow[address], "read back");
        end
      end
      compare_registers("after every write", 1'b0);
      check_write_responses();

      // Read-only and write-only registers
      note("read-only registers ignore writes, CMD reads zero");
      write_register(CAP, 32'hFFFF_FFFF);
      write_register(STATUS, 32'hFFFF_FFFF);
      write_register(COUNT, 32'hFFFF_FFFF);
      write_register(IRQ_STATUS, 32'hFFFF_FFFF);
      write_register(CMD, 32'h0);
      expect_register(CAP, register_reset[CAP], "CAP after a write");
      expect_register(STATUS, 32'h0, "STATUS after a write");
      expect_register(COUNT, 32'h0, "COUNT after a write");
      expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after a write");
      expect_register(CMD, 32'h0, "CMD");

      // Addresses outside the map
      note("addresses outside the map read zero and ignore writes");
      foreach (unmapped[index]) begin
        write_register(unmapped[index], random_word());
        expect_register(unmapped[index], 32'h0, "unmapped address");
      end
      compare_registers("after unmapped writes", 1'b0);

      // Sizes other than a word
      note("ERROR for every size other than a word");
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        ahb_access(1'b1, SEED + 20, random_word(), scratch, result, 3'(size));
        if (result != RESP_ERROR)
          fail($sformatf("write of size %0d ended %s", size, result_name(result)));
        ahb_access(1'b0, RECIP, '0, scratch, result, 3'(size));
        if (result != RESP_ERROR)
          fail($sformatf("read of size %0d ended %s", size, result_name(result)));
      end
      compare_registers("after size errors", 1'b0);

      // IDLE and BUSY transfers, and a transfer to another slave
      note("IDLE and BUSY transfers get a zero-wait OKAY and write nothing");
      ahb_check_idle_transfer(2'b00);
      ahb_check_idle_transfer(2'b01);
      @(negedge hclk);
      ahb_sel_drive = 1'b0;
      ahb_trans_drive = 2'b10;
      ahb_addr_drive = SEED;
      ahb_write_drive = 1'b1;
      apply_ports();
      @(negedge hclk);
      ahb_bus_idle();
      ahb_wdata_drive = 32'h0000_0333;
      apply_ports();
      @(negedge hclk);
      expect_register(SEED, shadow[SEED], "after IDLE, BUSY and unselected transfers");

      // An address phase held by HREADY low
      note("an address phase waits while HREADY is low");
      @(negedge hclk);
      other_slave_wait_drive = 1'b1;
      ahb_sel_drive = 1'b1;
      ahb_trans_drive = 2'b10;
      ahb_addr_drive = SEED + 8;
      ahb_write_drive = 1'b1;
      ahb_wdata_drive = 32'h0000_0111;
      apply_ports();
      repeat (3) begin
        @(negedge hclk);
        ahb_wdata_drive = random_word();
        apply_ports();
      end
      other_slave_wait_drive = 1'b0;
      apply_ports();
      @(negedge hclk);
      ahb_bus_idle();
      ahb_wdata_drive = 32'h0000_0246;
      apply_ports();
      do @(ahb_cb); while (!ahb_cb.ahb_readyout);
      if (ahb_cb.ahb_resp)
        fail("held write ended with ERROR");
      update_shadow(SEED + 8, 32'h0000_0246);
      expect_register(SEED + 8, shadow[SEED + 8], "write held by HREADY");

      // Pipelined transfers, the second address phase during the first data phase
      note("pipelined transfers");
      @(negedge hclk);
      ahb_sel_drive = 1'b1;
      ahb_trans_drive = 2'b10;
      ahb_addr_drive = ROW + 12;
      ahb_write_drive = 1'b1;
      apply_ports();
      @(ahb_cb);
      @(negedge hclk);
      ahb_wdata_drive = 32'h0000_0015;
      ahb_addr_drive = ROW + 12;
      ahb_write_drive = 1'b0;
      apply_ports();
      do @(ahb_cb); while (!ahb_cb.ahb_readyout);
      if (ahb_cb.ahb_resp)
        fail("pipelined write ended with ERROR");
      update_shadow(ROW + 12, 32'h15);
      @(negedge hclk);
      ahb_bus_idle();
      ahb_wdata_drive = random_word();
      apply_ports();
      do @(ahb_cb); while (!ahb_cb.ahb_readyout);
      if (ahb_cb.ahb_resp || ahb_cb.ahb_rdata !== 32'h15)
        fail($sformatf("pipelined read after a write: resp %b data %08h, expected 00000015", ahb_cb.ahb_resp,
                       ahb_cb.ahb_rdata));
      compare_registers("after pipelined transfers", 1'b0);

      // A short period: END in IDLE, START, END in CLEAR, writes in every state
      note("END in IDLE and in CLEAR, START in ACCUM, datapath writes outside IDLE");
      for (int line = 0; line < line_count; line++)
        write_register(RECIP + 4 * line, 16'h0400 + line);
      write_register(REPORTS, 3);
      write_register(IRQ_ENABLE, 32'h1);
      write_register(CMD, 32'h2);
      prepare_period();
      queue_report(5, 3, 2, 2, 128);
      issue_start();
      read_state(state);
      if (state != STATE_CLEAR)
        fail($sformatf("STATUS.state %0d after START, expected CLEAR", state));
      write_register(CMD, 32'h2);
      write_register(SEED + 4, 32'h0000_0077, RESP_ERROR);
      write_register(WINDOW, 32'h0000_0100, RESP_ERROR);
      wait_state(STATE_ACCUM, 4 * SWEEP_CYCLES, "after START");
      read_register(STATUS, value);
      if (value[3] !== 1'b1)
        fail("STATUS.pilot table valid not set in ACCUM");
      while (reports_seen < 1)
        @(posedge clk_core);
      write_register(CMD, 32'h1);
      write_register(REPORTS, 32'h0000_0001, RESP_ERROR);
      write_register(RECIP + 8, 32'h0000_0001, RESP_ERROR);
      write_register(ROW + 8, 32'h0000_0001, RESP_ERROR);
      write_register(IRQ_ENABLE, 32'h3);
      expect_register(STATUS, STATE_ACCUM | 32'h8, "STATUS after START in ACCUM");
      expect_register(COUNT, 32'h1, "COUNT in ACCUM");
      egress_hold_low = 1'b1;
      queue_report(5, 4, 2, 1, 128);
      queue_report(6, 4, 7, 4, 128);
      wait_ingress_closed(4000, "ahb period");
      wait_state(STATE_PASS, 400, "after the last report");
      write_register(RECIP + 12, 32'h0000_0001, RESP_ERROR);
      write_register(CMD, 32'h2);
      write_register(CMD, 32'h1);
      expect_register(STATUS, STATE_PASS | 32'h8, "STATUS in PASS");
      expect_register(COUNT, 32'h3, "COUNT in PASS");
      compare_registers("after writes outside IDLE", 1'b0);
      check_irq(1'b0, "before the pass ends");
      egress_hold_low = 1'b0;
      wait_pass(passes_done + 1, 20000, "ahb period");
      wait_state(STATE_IDLE, 200, "after the pass");

      // Interrupt and W1C
      note("IRQ_STATUS.done, its W1C and ahb_irq");
      expect_register(IRQ_STATUS, 32'h1, "after the pass");
      check_irq(1'b1, "done enabled");
      write_register(IRQ_ENABLE, 32'h2);
      check_irq(1'b0, "done disabled");
      write_register(IRQ_ENABLE, 32'h1);
      check_irq(1'b1, "done enabled again");
      write_register(IRQ_STATUS, 32'h2);
      expect_register(IRQ_STATUS, 32'h1, "after a W1C of the other bit");
      write_register(IRQ_STATUS, 32'h0);
      expect_register(IRQ_STATUS, 32'h1, "after a write of zero");
      write_register(IRQ_STATUS, 32'h1);
      expect_register(IRQ_STATUS, 32'h0, "after a W1C");
      check_irq(1'b0, "done cleared");
      read_register(COUNT, value);
      if (value[17:16] !== 2'd1)
        fail($sformatf("COUNT period number %0d after the pass, expected 1", value[17:16]));
      compare_registers("at the end", 1'b0);
    endtask

    // Test: resets in mid-traffic
    static task automatic traffic_period(int reports, int gaps, int stalls);
      write_register(REPORTS, reports);
      prepare_period();
      for (int report = 0; report < reports; report++)
        queue_report(random_below(LINES), random_below(32), random_below(8), random_between(1, group_count), 128);
      ingress_gap_percent = gaps;
      egress_stall_percent = stalls;
      issue_start();
    endtask

    // Start the queued beats as a period of their own
    static task automatic queued_period();
      write_register(REPORTS, queued_reports());
      prepare_period();
      issue_start();
    endtask

    // Give the time of a rising edge of hclk, counted from the last release of rst_core_n
    static function automatic realtime hclk_edge_after_release(int edge_number);
      realtime since = hclk_rise_time - core_release_time;
      realtime first = since - HCLK_PERIOD * $floor(since / HCLK_PERIOD);
      if (first < 0.01 || first > HCLK_PERIOD - 0.01)
        fatal($sformatf("the release of rst_core_n at %0t meets a rising edge of hclk", core_release_time));
      return core_release_time + first + (edge_number - 1) * HCLK_PERIOD;
    endfunction

    // Read REPORTS with its address phase on the given hclk edge after the release of rst_core_n, or on
    // the first later edge that the bench can still reach, and check the response for that edge.
    // Edges 1 to 4 must get ERROR and edges from 6 on OKAY, and edge 5 may get either. With scan_mode
    // high the same holds for edges 1 and 2, 4 on, and 3.
    static task automatic access_after_core_release(string label, int edge_number, output bit taken);
      int last_error = scan_mode_drive ? 2 : 4;
      bit [31:0] value;
      ahb_result_t result;
      realtime target;

      // Drive the address phase at once, or at the falling edge before the target edge
      while (hclk_edge_after_release(edge_number) < $realtime + 0.5)
        edge_number++;
      target = hclk_edge_after_release(edge_number);
      while ($realtime < target - HCLK_PERIOD / 2.0 - 0.01)
        @(negedge hclk);
      ahb_access(1'b0, REPORTS, '0, value, result, 3'b010, 1'b1);
      if (ahb_address_time < target - 0.01 || ahb_address_time > target + 0.01)
        fatal($sformatf("%s: the address phase meant for hclk edge %0d after the release of rst_core_n came %0.1f ns late",
                        label, edge_number, ahb_address_time - target));

      taken = result == RESP_OKAY;
      if (edge_number <= last_error && result != RESP_ERROR)
        fail($sformatf("%s: access on hclk edge %0d after the release of rst_core_n ended %s, expected ERROR", label,
                       edge_number, result_name(result)));
      if (edge_number > last_error + 1 && result != RESP_OKAY)
        fail($sformatf("%s: access on hclk edge %0d after the release of rst_core_n ended %s, expected OKAY", label,
                       edge_number, result_name(result)));
      if (result == RESP_OKAY && value !== register_reset[REPORTS])
        fail($sformatf("%s: REPORTS reads %08h on hclk edge %0d after rst_core_n", label, value, edge_number));
      note($sformatf("%s: access on hclk edge %0d after the release of rst_core_n: %s", label, edge_number,
                     result_name(result)));
    endtask

    // Access on an edge after rst_core_n, by default the first, then once more on an edge that must take it
    static task automatic first_access_after_core_reset(string label, int edge_number = 1);
      int last_error = scan_mode_drive ? 2 : 4;
      bit taken;
      access_after_core_release(label, edge_number, taken);
      if (!taken)
        access_after_core_release(label, edge_number + 3 > last_error + 2 ? edge_number + 3 : last_error + 2, taken);
    endtask

    static task automatic wait_pass_beats(int unsigned beats);
      while (pass_beats_seen < beats || egress_expected.size() == 0)
        @(posedge clk_core);
    endtask

    static task automatic test_resets_traffic();
      bit [31:0] value;
      ahb_result_t result;

      // hresetn alone in ACCUM and in the pass
      note("hresetn alone in ACCUM and in the pass, the estimator runs on");
      write_register(IRQ_ENABLE, 32'h1);
      traffic_period(14, 20, 30);
      while (reports_seen < 5)
        @(posedge clk_core);
      @(negedge hclk);
      pulse_ahb_reset();
      ahb_access(1'b0, REPORTS, '0, value, result, 3'b010, 1'b1);
      if (result != RESP_OKAY || value !== 32'd14)
        fail($sformatf("access in the first hclk cycle after hresetn: %s, REPORTS %08h", result_name(result), value));
      wait_ingress_closed(14 * group_count * 80 + 4000, "hresetn in ACCUM");
      wait_pass_beats(1000);
      #(7.3);
      pulse_ahb_reset();
      ahb_access(1'b0, STATUS, '0, value, result, 3'b010, 1'b1);
      if (result != RESP_OKAY || value[2:0] !== 3'(STATE_PASS))
        fail($sformatf("access in the first hclk cycle after hresetn: %s, STATUS %08h", result_name(result), value));
      finish_period("hresetn", 60000);

      // Interrupt output through hresetn
      note("ahb_irq through hresetn");
      traffic_period(1, 0, 0);
      wait_pass(passes_done + 1, 20000, "interrupt period");
      check_irq(1'b1, "done after a pass");
      @(negedge hclk);
      pulse_ahb_reset();
      check_irq(1'b1, "done after hresetn");
      close_period("interrupt period");
      check_irq(1'b0, "done cleared");

      // rst_core_n alone in ACCUM, with an access during it
      note("rst_core_n alone in ACCUM");
      write_random_config(16);
      traffic_period(16, 10, 0);
      while (reports_seen < 6)
        @(posedge clk_core);
      #(3.1);
      fork
        pulse_core_reset();
        ahb_access(1'b0, COUNT, '0, value, result);
      join
      if (result != RESP_ERROR)
        fail($sformatf("access during rst_core_n ended %s", result_name(result)));
      first_access_after_core_reset("rst_core_n in ACCUM");
      compare_registers("after rst_core_n", 1'b0);
      wait_state(STATE_IDLE, 4 * SWEEP_CYCLES, "after rst_core_n");
      compare_registers("after rst_core_n", 1'b1);

      // The held and queued beats make the next period, which a reset cuts in its pass
      note("rst_core_n alone in the pass");
      egress_stall_percent = 20;
      queued_period();
      wait_ingress_closed(16 * group_count * 40 + 4000, "period after rst_core_n");
      wait_pass_beats(1500);
      #(2.9);
      pulse_core_reset();
      first_access_after_core_reset("rst_core_n in the pass");
      wait_state(STATE_IDLE, 4 * SWEEP_CYCLES, "after rst_core_n in the pass");

      // Both resets together after random traffic
      note("both resets together after random traffic");
      write_random_config(12);
      write_register(IRQ_ENABLE, 32'h3);
      traffic_period(12, 30, 0);
      while (reports_seen < 4)
        @(posedge clk_core);
      repeat (random_below(20)) @(posedge clk_core);
      @(negedge hclk);
      fork
        pulse_core_reset();
        pulse_ahb_reset();
      join
      first_access_after_core_reset("both resets");
      compare_registers("after both resets", 1'b0);
      wait_state(STATE_IDLE, 4 * SWEEP_CYCLES, "after both resets");
      compare_registers("after both resets", 1'b1);
      check_irq(1'b0, "after both resets");

      // A period from the reset state
      note("a period after both resets");
      egress_stall_percent = 0;
      ingress_gap_percent = 0;
      queued_period();
      finish_period("period after both resets");
    endtask

    // Test: each reset at every step of a bridge transfer
    static task automatic sweep_point(bit core_side, bit write, real offset, int access_edge, output int okay_edge);
      bit [11:0] address = SEED + 4 * random_below(LINES);
      bit [31:0] old_value = shadow[address];
      bit [31:0] new_value = (old_value ^ (32'h1 + random_below(32'h7FE))) & register_mask[address];
      bit [31:0] value;
      ahb_result_t result;
      realtime reset_time;
      string label = $sformatf("%s %0.1f ns into a %s", core_side ? "rst_core_n" : "hresetn", offset,
                                 write ? "write" : "read");
      okay_edge = 0;

      @(negedge hclk);
      fork
        ahb_access(write, address, new_value, value, result, 3'b010, 1'b1);
        begin
          #(HCLK_PERIOD / 2.0 + offset);
          reset_time = $realtime;
          if (core_side)
            pulse_core_reset();
          else
            pulse_ahb_reset();
        end
      join

      // Judge the interrupted transfer, then access on the given hclk edge after the reset
      if (core_side) begin
        if (result == RESP_ABANDONED)
          fail($sformatf("%s: the transfer was abandoned", label));

        // An OKAY must begin its last data-phase cycle on one of the first three hclk edges after the fall.
        // One that began it before the fall had its response on the bus already.
        if (result == RESP_OKAY && ahb_complete_time - HCLK_PERIOD > reset_time) begin
          okay_edge = int'($floor((ahb_complete_time - HCLK_PERIOD - reset_time) / HCLK_PERIOD)) + 1;
          if (okay_edge > 3)
            fail($sformatf("%s: OKAY whose last data-phase cycle begins on hclk edge %0d after the reset, expected ERROR",
                           label, okay_edge));
        end
        if (result == RESP_OKAY && !write && value !== old_value)
          fail($sformatf("%s: %s reads %08h, expected %08h", label, register_name(address), value, old_value));
        first_access_after_core_reset(label, access_edge);
        if (write)
          compare_registers(label, 1'b0);
        else
          expect_register(address, shadow[address], label);
        wait_state(STATE_IDLE, 4 * SWEEP_CYCLES, label);
      end
      else begin
        ahb_result_t first_result;
        bit [31:0] read_value;
        if (result != RESP_ABANDONED && ahb_complete_time > reset_time)
          fail($sformatf("%s: the fabric saw %s after hresetn", label, result_name(result)));
        if (result == RESP_OKAY && !write && value !== old_value)
          fail($sformatf("%s: %s reads %08h, expected %08h", label, register_name(address), value, old_value));
        ahb_access(1'b0, address, '0, read_value, first_result, 3'b010, 1'b1);
        if (first_result != RESP_OKAY)
          fail($sformatf("%s: the access in the first hclk cycle after it ended %s", label, result_name(first_result)));
        if (write && result == RESP_OKAY && read_value !== new_value)
          fail($sformatf("%s: %s reads %08h after an OKAY write of %08h", label, register_name(address), read_value,
                         new_value));
        if (write && read_value !== old_value && read_value !== new_value)
          fail($sformatf("%s: %s reads %08h, neither %08h nor %08h", label, register_name(address), read_value,
                         old_value, new_value));
        if (!write && read_value !== old_value)
          fail($sformatf("%s: %s reads %08h, expected %08h", label, register_name(address), read_value, old_value));
        shadow[address] = read_value;
        if (write)
          compare_registers(label, 1'b0);
      end
    endtask

    static task automatic test_resets_bridge();
      bit [31:0] value;
      ahb_result_t result;
      real transfer_length;

      // Measure a write from its address phase to its end
      @(negedge hclk);
      ahb_access(1'b1, SEED, 32'h0000_0123, value, result, 3'b010, 1'b1);
      update_shadow(SEED, 32'h123);
      transfer_length = ahb_complete_time - ahb_address_time;
      note($sformatf("a write takes %0.1f ns from its address phase to its end, resets step by 7.3 ns across it",
                     transfer_length));

      // Step the first access after each rst_core_n through the edges after its release
      for (int side = 0; side < 2; side++)
        for (int write = 1; write >= 0; write--) begin
          int points = 0;
          int okays [4] = '{0, 0, 0, 0};
          write_random_config(512);
          for (real offset = -4.9; offset < transfer_length + 12.0; offset += 7.3) begin
            int okay_edge;
            sweep_point(side == 1, write == 1, offset, 1 + points % 6, okay_edge);
            if (okay_edge >= 1 && okay_edge <= 3)
              okays[okay_edge]++;
            points++;
          end
          note($sformatf("%s during a %s: %0d points", side == 1 ? "rst_core_n" : "hresetn", write == 1 ? "write" : "read",
                         points));
          if (side == 1)
            note($sformatf("rst_core_n during a %s: OKAY with the last data-phase cycle on hclk edge 1, 2 and 3 after the fall: %0d, %0d and %0d",
                           write == 1 ? "write" : "read", okays[1], okays[2], okays[3]));
        end
    endtask

    // Test: BIST hand-over
    static task automatic bist_request(bit write, bit read, int bank, int address, bit [7:0] din, bit [7:0] mask);
      @(negedge clk_core);
      bist_men_drive = 1'b1;
      bist_wen_drive = write;
      bist_ren_drive = read;
      bist_sel_drive = 3'(bank);
      bist_addr_drive = ADDRESS_BITS'(address);
      bist_din_drive = din;
      bist_bm_drive = mask;
      apply_ports();
    endtask

    static task automatic bist_idle();
      @(negedge clk_core);
      bist_men_drive = 1'b0;
      bist_wen_drive = 1'b0;
      bist_ren_drive = 1'b0;
      bist_addr_drive = ADDRESS_BITS'(random_word());
      bist_din_drive = 8'(random_word());
      apply_ports();
    endtask

    static task automatic wait_bist_ready(int unsigned limit_cycles, string label);
      longint unsigned start = core_cycle;
      while (bist_ready !== 1'b1) begin
        @(posedge clk_core);
        if (core_cycle - start > limit_cycles)
          fatal($sformatf("%s: bist_ready not high after %0d cycles", label, limit_cycles));
      end
      @(posedge clk_core);
    endtask

    // Load the expected SRAM contents from the model
    static function automatic void bist_memory_from_model();
      for (int bank = 0; bank < bank_count; bank++)
        for (int address = 0; address < word_count; address++)
          bist_memory[bank][address] = model.sram_word(bank, address);
    endfunction

    static task automatic bist_read_all(string label);
      int unsigned checked_before = bist_reads_checked;
      for (int bank = 0; bank < bank_count; bank++)
        for (int address = 0; address < word_count; address++)
          bist_request(1'b0, 1'b1, bank, address, 8'(random_word()), 8'(random_word()));
      bist_idle();
      repeat (10) @(posedge clk_core);
      note($sformatf("%s: %0d words read through BIST and compared", label, bist_reads_checked - checked_before));
    endtask

    static task automatic bist_exit(string label);
      @(negedge clk_core);
      bist_en_drive = 1'b0;
      apply_ports();
      bist_ready_allowed = '1;
      repeat (4) @(posedge clk_core);
      bist_dout_known = 1'b0;
      note($sformatf("%s: bist_ready fell %0d cycles after bist_en", label, bist_fall_latency));
      wait_state(STATE_IDLE, 4 * SWEEP_CYCLES, label);
    endtask

    static function automatic void clear_bist_memory();
      for (int bank = 0; bank < bank_count; bank++)
        for (int address = 0; address < word_count; address++)
          bist_memory[bank][address] = '0;
    endfunction

    // Check that BIST reads in scan mode, which reach no SRAM, return each SRAM's last word
    static task automatic bist_scan_mode_reads();
      bit [63:0] last_word [BANKS];

      // Read one word of every bank, then write another
      note("BIST reads in scan mode must return each SRAM's last word, kept over writes and a sweep");
      bist_ready_allowed = 0;
      raise_bist_en();
      wait_bist_ready(400, "entry before the scan mode reads");
      for (int bank = 0; bank < bank_count; bank++) begin
        bit [7:0] pattern = 8'(random_word() | 32'h11);
        int address = random_below(word_count);
        bist_request(1'b1, 1'b0, bank, address, pattern, 8'hFF);
        bist_request(1'b0, 1'b1, bank, address, 8'(random_word()), 8'(random_word()));
        bist_request(1'b1, 1'b0, bank, (address + 1) % word_count, ~pattern, 8'hFF);
        last_word[bank] = {8{pattern}};
      end
      bist_idle();
      repeat (10) @(posedge clk_core);

      // The sweep after BIST writes zero to every word
      bist_exit("before the scan mode reads");
      clear_bist_memory();

      // Read each bank in scan mode, one read at a time
      bist_ready_allowed = 0;
      raise_bist_en();
      wait_bist_ready(400, "entry for the scan mode reads");
      set_scan_mode(1'b1);
      for (int bank = 0; bank < bank_count; bank++) begin
        bist_read_t read;
        bist_request(1'b0, 1'b1, bank, random_below(word_count), 8'(random_word()), 8'(random_word()));
        bist_idle();
        read.due = core_cycle + 7;
        read.word = last_word[bank];
        bist_reads.push_back(read);
        repeat (8) @(posedge clk_core);
      end
      set_scan_mode(1'b0);
      note($sformatf("scan mode reads: %0d banks read once each", bank_count));
      bist_exit("after the scan mode reads");
    endtask

    // Withdraw bist_en before bist_ready while a beat's updates run. Its first stage is set on the third to
    // fifth edges after the beat was taken, so the period is aborted, and the sweep must wait for the beat.
    static task automatic bist_withdrawn_during_beat();
      string label = "bist_en withdrawn during a beat";
      longint unsigned accept_edge;

      note("bist_en registered on the third to fifth edges after a beat was taken, then withdrawn before bist_ready");
      ingress_gap_percent = 0;
      write_register(REPORTS, 0);
      prepare_period();
      issue_start();
      wait_state(STATE_ACCUM, 4 * SWEEP_CYCLES, label);
      bist_ready_allowed = '1;
      pass_owed = 1'b0;
      count_cleared = 1'b1;
      ingress_queue.push_back(make_beat(0, 0, random_below(32), 0, 1'b1, repeated_sample(100, -100)));
      wait (period_beats > 0);
      accept_edge = last_accept_cycle;
      wait (core_cycle >= accept_edge + 2);
      raise_bist_en();
      wait (core_cycle >= accept_edge + 5);
      @(negedge clk_core);
      bist_en_drive = 1'b0;
      apply_ports();
      repeat (2) @(posedge clk_core);
      if (bist_en_high_edge != accept_edge + 3 || bist_en_low_edge != accept_edge + 6)
        fatal($sformatf("%s: bist_en was registered high on edge %0d and low on edge %0d, the beat taken on edge %0d",
                        label, bist_en_high_edge, bist_en_low_edge, accept_edge));

      // The abort, then a sweep once the banks are idle
      wait_state(STATE_IDLE, 4 * SWEEP_CYCLES, label);
      expect_register(IRQ_STATUS, 32'h2, label);
      expect_count(0, label);
      write_register(IRQ_STATUS, 32'h2);

      // Enter BIST and read the beat's words, which the sweep must have cleared
      bist_ready_allowed = 0;
      raise_bist_en();
      wait_bist_ready(400, label);
      clear_bist_memory();
      for (int bank = 0; bank < bank_count; bank++)
        for (int address = 0; address < 8; address++)
          bist_request(1'b0, 1'b1, bank, address, 8'(random_word()), 8'(random_word()));
      bist_idle();
      repeat (10) @(posedge clk_core);
      note($sformatf("%s: words 0 to 7 of every bank read back after the sweep", label));
      bist_exit(label);
    endtask

    // Drop bist_en for a few cycles after a BIST session. The SRAMs must come back only after a full sweep.
    static task automatic bist_short_release(int low_cycles);
      string plural = low_cycles == 1 ? "" : "s";
      string label = $sformatf("bist_en low for %0d cycle%s", low_cycles, plural);
      longint unsigned low_edge;

      note($sformatf("%s after writing word 77 of every bank", label));
      bist_ready_allowed = 0;
      raise_bist_en();
      wait_bist_ready(2 * SWEEP_CYCLES + 400, label);
      for (int bank = 0; bank < bank_count; bank++)
        bist_request(1'b1, 1'b0, bank, 77, 8'hA5, 8'hFF);
      bist_idle();
      repeat (4) @(posedge clk_core);

      // Lower bist_en for low_cycles edges
      @(negedge clk_core);
      bist_en_drive = 1'b0;
      apply_ports();
      low_edge = core_cycle + 1;
      bist_ready_allowed = low_edge + SWEEP_CYCLES;
      repeat (low_cycles) @(posedge clk_core);
      @(negedge clk_core);
      bist_en_drive = 1'b1;
      apply_ports();
      repeat (2) @(posedge clk_core);
      if (bist_en_low_edge != low_edge || bist_en_high_edge != low_edge + low_cycles)
        fatal($sformatf("%s: bist_en was registered low on edge %0d and high again on edge %0d", label,
                        bist_en_low_edge, bist_en_high_edge));

      // The sweep writes zero to every word before the SRAMs are handed over again
      wait_bist_ready(SWEEP_CYCLES + 400, label);
      if (core_cycle < low_edge + SWEEP_CYCLES)
        fail($sformatf("%s: bist_ready back %0d cycles after bist_en fell, before a sweep of %0d cycles", label,
                       core_cycle - low_edge, SWEEP_CYCLES));
      else
        note($sformatf("%s: bist_ready back %0d cycles after bist_en fell", label, core_cycle - low_edge));
      clear_bist_memory();
      for (int bank = 0; bank < bank_count; bank++)
        bist_request(1'b0, 1'b1, bank, 77, 8'(random_word()), 8'(random_word()));
      bist_idle();
      repeat (10) @(posedge clk_core);
      bist_exit(label);
    endtask

    static task automatic test_bist();
      longint unsigned release_cycle;

      // Entry during the sweep after rst_core_n, with a request before bist_ready
      note("bist_en during the sweep after rst_core_n");
      @(negedge clk_core);
      pulse_core_reset();
      release_cycle = core_cycle;
      bist_ready_allowed = release_cycle + SWEEP_CYCLES + 1;
      @(negedge clk_core);
      bist_en_drive = 1'b1;
      apply_ports();
      bist_request(1'b1, 1'b0, 0, 0, 8'hA5, 8'hFF);
      bist_idle();
      clear_bist_memory();
      wait_bist_ready(2 * SWEEP_CYCLES, "entry during the sweep");
      expect_status(STATE_BIST, 1'b1, "in BIST");
      expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after BIST during the sweep");
      bist_read_all("after the sweep");

      // Patterns, masks and read latency
      note("BIST writes every word, then masked writes and reads with latency 6");
      for (int bank = 0; bank < bank_count; bank++)
        for (int address = 0; address < word_count; address++)
          bist_request(1'b1, 1'b0, bank, address, 8'(random_word() | 32'h11), 8'hFF);
      for (int access = 0; access < 600; access++) begin
        int choice = random_below(3);
        bist_request(choice == 0, choice != 0, random_below(BANKS), random_below(word_count), 8'(random_word()), 8'(random_word()));
      end
      bist_idle();
      bist_read_all("after patterns");
      bist_exit("patterns");

      // A period after BIST shows any word the sweep missed
      note("a period after BIST");
      write_register(IRQ_ENABLE, 32'h3);
      traffic_period(6, 20, 20);
      finish_period("period after BIST");

      // Entry during a beat aborts the period
      note("bist_en during a beat");
      traffic_period(20, 0, 0);
      while (reports_seen < 5)
        @(posedge clk_core);
      @(negedge clk_core);
      bist_en_drive = 1'b1;
      apply_ports();
      bist_rise_cycle = core_cycle + 1;
      bist_abort_armed = 1'b1;
      pass_owed = 1'b0;
      count_cleared = 1'b1;
      bist_request(1'b1, 1'b0, 3, 17, 8'h5A, 8'hFF);
      bist_request(1'b1, 1'b0, 4, 200, 8'h5A, 8'hFF);
      bist_idle();

      // Allow bist_ready from the edge after the last beat's last write
      repeat (3) @(posedge clk_core);
      bist_ready_allowed = last_accept_cycle + 16 * (3 - lanes) + 2;
      wait_bist_ready(400, "entry during a beat");
      bist_memory_from_model();
      note($sformatf("%0d beats of %0d reports were accepted before the ingress closed", period_beats, reports_seen));
      expect_register(IRQ_STATUS, 32'h2, "IRQ_STATUS after BIST during a beat");
      expect_register(COUNT, 32'h0001_0000, "COUNT after the abort");
      expect_status(STATE_BIST, 1'b1, "in BIST");
      check_irq(1'b1, "abort enabled");
      bist_read_all("after a beat");
      bist_exit("entry during a beat");
      expect_register(IRQ_STATUS, 32'h2, "IRQ_STATUS after BIST");
      write_register(IRQ_STATUS, 32'h2);
      check_irq(1'b0, "abort cleared");
      repeat (600) @(posedge clk_core);
      expect_status(STATE_IDLE, 1'b0, "stopped after the abort");

      // The waiting beats go into the next period
      note("the waiting beats make the next period");
      queued_period();
      finish_period("period after the abort");

      // Entry during the pass lets it finish
      note("bist_en during the pass");
      traffic_period(8, 0, 30);
      wait_ingress_closed(8 * group_count * 40 + 4000, "bist pass period");
      wait_pass_beats(700);
      @(negedge clk_core);
      bist_en_drive = 1'b1;
      apply_ports();
      bist_request(1'b1, 1'b0, 0, 5, 8'h3C, 8'hFF);
      bist_idle();
      wait_pass(passes_done + 1, 20000, "pass under bist_en");
      wait_bist_ready(400, "entry during the pass");
      clear_bist_memory();
      expect_register(IRQ_STATUS, 32'h1, "IRQ_STATUS after BIST during the pass");
      bist_read_all("after the pass");
      bist_exit("entry during the pass");
      write_register(IRQ_STATUS, 32'h1);

      // Entry in DRAIN, the cycle after the count closes the ingress, lets the pass run
      note("bist_en in DRAIN");
      traffic_period(4, 0, 0);
      wait_ingress_closed(4 * group_count * 40 + 4000, "bist drain period");
      @(negedge clk_core);
      bist_en_drive = 1'b1;
      apply_ports();
      wait_pass(passes_done + 1, 20000, "pass after bist_en in DRAIN");
      wait_bist_ready(400, "entry in DRAIN");
      clear_bist_memory();
      expect_register(IRQ_STATUS, 32'h1, "IRQ_STATUS after BIST in DRAIN");
      bist_exit("entry in DRAIN");
      write_register(IRQ_STATUS, 32'h1);
      bist_scan_mode_reads();

      // A request withdrawn during a beat, and short drops of bist_en after a session
      bist_withdrawn_during_beat();
      for (int low_cycles = 1; low_cycles <= 3; low_cycles++)
        bist_short_release(low_cycles);

      // Exit into traffic
      note("a period after BIST");
      traffic_period(6, 0, 0);
      finish_period("last period");
    endtask

    // Test: end of a period
    static task automatic test_period_end();
      bit [31:0] value;

      // The count closes the ingress with err_valid held high
      note("REPORTS reached with err_valid held high");
      write_register(REPORTS, 6);
      prepare_period();
      for (int report = 0; report < 9; report++)
        queue_report(random_below(LINES), random_below(32), random_below(8),
                     report == 5 ? group_count : random_between(1, group_count), 128);
      ingress_gap_percent = 0;
      egress_hold_low = 1'b1;
      issue_start();
      wait_ingress_closed(9 * group_count * 40 + 4000, "count");
      repeat (200) @(posedge clk_core);
      if (!ingress_holding)
        fail("no beat is waiting after the count closed the ingress");
      expect_register(COUNT, 32'h6, "COUNT at the end of the period");
      egress_hold_low = 1'b0;
      finish_period("count");
      if (!ingress_holding)
        fail("the waiting beat was taken outside a period");

      // END between reports closes the ingress at once
      note("END between reports, after the waiting reports");
      write_register(REPORTS, 0);
      prepare_period();
      issue_start();
      while (ingress_queue.size() > 0 || ingress_holding)
        @(posedge clk_core);
      repeat (40) @(posedge clk_core);
      write_register(CMD, 32'h2);
      ingress_closed = 1'b1;
      queue_report(7, 7, 1, 2, 128);
      repeat (300) @(posedge clk_core);
      expect_register(COUNT, 32'h0001_0003, "COUNT after END");
      finish_period("END between reports");

      // END in the middle of a report takes effect at its last beat
      note("END in the middle of a report");
      write_register(REPORTS, 0);
      prepare_period();
      ingress_queue.push_back(make_beat(1, 0, 2, 3, 1'b0, random_samples(128)));
      ingress_queue.push_back(make_beat(1, 1, 2, 3, 1'b1, random_samples(128)));
      ingress_queue.push_back(make_beat(9, 0, 4, 2, 1'b0, random_samples(128)));
      ingress_queue.push_back(make_beat(9, 3, 4, 2, 1'b0, random_samples(128)));
      issue_start();
      while (ingress_queue.size() > 0 || ingress_holding)
        @(posedge clk_core);
      if (!report_open)
        fail("no report is open before END");
      write_register(CMD, 32'h2);
      end_requested = 1'b1;
      repeat (20) @(posedge clk_core);
      ingress_queue.push_back(make_beat(9, 1, 4, 2, 1'b0, random_samples(128)));
      ingress_queue.push_back(make_beat(9, 2, 4, 2, 1'b1, random_samples(128)));
      queue_report(12, 5, 0, 1, 128);
      wait_ingress_closed(4000, "END in a report");
      repeat (200) @(posedge clk_core);
      if (!ingress_holding)
        fail("the report after END is not waiting");
      read_register(COUNT, value);
      if ((value & COUNT_MASK) !== 32'd3)
        fail($sformatf("COUNT %0d after END in a report, expected 3", value & COUNT_MASK));
      finish_period("END in a report");
    endtask

    // Test: colliding requests, scan mode and COUNT
    // Run one transfer and act before clk_core edge C1 + offset, where C1 is the first clk_core edge after
    // the hclk edge that follows the address phase. The slave raises its request to the core at that hclk
    // edge, so a given offset always meets the access at the same core edge.
    static task automatic timed_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                                       input int offset, input int action, input ingress_beat_t beat,
                                       output bit [31:0] rdata, output ahb_result_t result);
      realtime issued;

      // Let the acknowledge of the last access fall, so that the request rises at once
      repeat (8) @(posedge hclk);
      issued = $realtime;
      fork
        ahb_access(write, address, wdata, rdata, result);
        begin
          realtime target;
          realtime act_time;
          int edges;
          wait (ahb_address_time > issued);
          edges = int'($floor((ahb_address_time + HCLK_PERIOD - core_edge_time) / core_edge_period)) + 1 + offset;
          target = core_edge_time + edges * core_edge_period;

          // Act a nanosecond ahead of the falling edge before the target
          act_time = target - core_edge_period / 2.0 - 1.0;
          if (act_time < $realtime)
            fatal($sformatf("offset %0d lies before the address phase", offset));
          #(act_time - $realtime);
          if (action == ACTION_BIST) begin
            bist_en_drive = 1'b1;
            apply_ports();
            bist_rise_cycle = core_cycle + 1;
            bist_abort_armed = 1'b1;
          end
          else
            ingress_queue.push_back(beat);
        end
      join
      if (result != RESP_OKAY)
        fail($sformatf("timed access to %s ended %s", register_name(address), result_name(result)));
    endtask

    static task automatic raise_bist_en();
      @(negedge clk_core);
      raise_bist_en_now();
    endtask

    static function automatic void raise_bist_en_now();
      bist_en_drive = 1'b1;
      apply_ports();
      bist_rise_cycle = core_cycle + 1;
      bist_abort_armed = 1'b1;
    endfunction

    // Change scan_mode only while no BIST request is on its way to the SRAMs
    static task automatic set_scan_mode(bit value);
      repeat (4) @(posedge clk_core);
      @(negedge clk_core);
      scan_mode_drive = value;
      apply_ports();
      repeat (4) @(posedge clk_core);
    endtask

    // Hand the SRAMs back with scan_mode high, so that the sweep after BIST is deselected
    static task automatic bist_exit_in_scan_mode(string label);
      set_scan_mode(1'b1);
      bist_exit(label);
      set_scan_mode(1'b0);
    endtask

    // Start a period, let it reach ACCUM and abort it with bist_en at an offset from a transfer
    static task automatic abort_at_offset(bit write, bit [11:0] address, bit [31:0] wdata, int offset,
                                          output bit [31:0] rdata);
      ahb_result_t result;
      string label = $sformatf("abort at offset %0d", offset);
      prepare_period();
      issue_start();
      wait_state(STATE_ACCUM, 4 * SWEEP_CYCLES, label);
      repeat (8) @(posedge clk_core);
      bist_ready_allowed = 0;
      pass_owed = 1'b0;
      count_cleared = 1'b1;
      timed_access(write, address, wdata, offset, ACTION_BIST, '0, rdata, result);
      wait_bist_ready(400, label);
      bist_exit(label);
    endtask

    // Raise bist_en so that its first stage is set on the edge that closes a period, or on the edge after it.
    // The count closes the period on the edge that takes its second one-beat report, and END on the edge at
    // which err_ready falls, which a timed write of END meets at end_offset.
    static task automatic bist_meets_close(bit by_end, bit later, int end_offset);
      string timing = later ? "one edge after" : "on";
      string cause = by_end ? "END" : "count";
      string label = {"bist_en registered ", timing, " the edge that closes a period by ", cause};
      longint unsigned close_edge;
      bit [31:0] value;
      ahb_result_t result;
      bit aborted;

      note(label);
      ingress_gap_percent = 0;
      egress_stall_percent = 0;
      write_register(REPORTS, by_end ? 0 : 2);
      prepare_period();
      queue_report(random_below(LINES), random_below(32), random_below(8), 1, 128);
      issue_start();
      while (reports_seen < 1)
        @(posedge clk_core);

      // Wait until err_ready is high again with no beat offered
      do begin
        @(posedge clk_core);
        #1.0;
      end while (err_ready !== 1'b1);
      repeat (4) @(posedge clk_core);
      #1.0;
      if (by_end && !later)
        bist_ready_allowed = 0;
      else
        bist_ready_allowed = '1;

      if (by_end) begin
        timed_access(1'b1, CMD, 32'h2, later ? end_offset + 1 : end_offset, ACTION_BIST, '0, value, result);
        end_requested = 1'b1;
        ingress_closed = 1'b1;
        close_edge = err_ready_fall_edge;
      end
      else begin
        // Offer the second report now, so that the next edge takes it
        queue_report(random_below(LINES), random_below(32), random_below(8), 1, 128);
        if (!later)
          raise_bist_en_now();
        @(posedge clk_core);
        #1.0;
        if (later)
          raise_bist_en_now();
        close_edge = last_accept_cycle;
        if (!later)
          bist_ready_allowed = close_edge + 16 * (3 - lanes) + 2;
      end
      repeat (2) @(posedge clk_core);
      if (reports_seen != (by_end ? 1 : 2) || bist_en_high_edge != close_edge + later)
        fatal($sformatf("%s: bist_en was registered on edge %0d and the period closed on edge %0d after %0d reports",
                        label, bist_en_high_edge, close_edge, reports_seen));

      // A later edge finds the period ended, so its pass must run and IRQ_STATUS.abort stay clear
      aborted = !later;
      if (later) begin
        read_register(IRQ_STATUS, value);
        if (value[1]) begin
          fail($sformatf("%s: the period was aborted (IRQ_STATUS %08h), expected its pass", label, value));
          aborted = 1'b1;
          bist_ready_allowed = 0;
        end
      end
      if (aborted) begin
        pass_owed = 1'b0;
        count_cleared = 1'b1;
      end
      else begin
        wait_pass(passes_done + 1, 20000, label);
        note($sformatf("%s: the pass ran, then bist_ready rose", label));
      end
      wait_bist_ready(400, label);
      expect_register(IRQ_STATUS, later ? 32'h1 : 32'h2, label);
      expect_count(aborted ? 0 : reports_seen, label);
      expect_status(STATE_BIST, 1'b1, label);
      bist_exit(label);
      write_register(IRQ_STATUS, 32'h3);
    endtask

    static task automatic test_collisions();
      bit [31:0] value;
      ahb_result_t result;
      int first_idle = 99;
      int first_unseen = 99;
      bit beat_taken [int];
      int last_taken = -1;

      // A short period leaves a count behind
      note("a short period, whose count BIST in IDLE must keep");
      traffic_period(5, 0, 0);
      finish_period("first period");

      // bist_en in IDLE
      note("bist_en in IDLE aborts nothing");
      bist_ready_allowed = 0;
      raise_bist_en();
      wait_bist_ready(400, "entry in IDLE");
      expect_status(STATE_BIST, 1'b1, "entry in IDLE");
      expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after BIST in IDLE");
      expect_count(5, "COUNT after BIST in IDLE");

      // BIST writes in scan mode
      note("BIST patterns in every word, then BIST writes in scan mode, which the deselected SRAMs ignore");
      clear_bist_memory();
      for (int bank = 0; bank < bank_count; bank++)
        for (int address = 0; address < word_count; address++)
          bist_request(1'b1, 1'b0, bank, address, 8'(random_word() | 32'h11), 8'hFF);
      bist_idle();
      set_scan_mode(1'b1);
      for (int access = 0; access < 300; access++)
        bist_request(1'b1, 1'b0, random_below(BANKS), random_below(word_count), 8'(random_word()), 8'hFF);
      bist_idle();
      set_scan_mode(1'b0);

      // The sweep after BIST in scan mode
      note("the sweep after BIST writes nothing while scan_mode is high");
      bist_exit_in_scan_mode("exit in scan mode");
      bist_ready_allowed = 0;
      raise_bist_en();
      wait_bist_ready(400, "entry after a sweep in scan mode");
      bist_read_all("after a sweep in scan mode");
      bist_exit_in_scan_mode("second exit in scan mode");

      // bist_en during the sweep of a START
      note("bist_en during the sweep of a START: the sweep finishes, then the abort");
      write_register(REPORTS, 4);
      prepare_period();
      issue_start();
      repeat (150) @(posedge clk_core);
      bist_ready_allowed = sweep_end_earliest;
      pass_owed = 1'b0;
      accum_watch = 1'b0;
      count_cleared = 1'b1;
      raise_bist_en();
      expect_count(held_count, "COUNT in the sweep with bist_en high");
      wait_bist_ready(2 * SWEEP_CYCLES, "entry during the sweep of a START");
      expect_status(STATE_BIST, 1'b1, "entry during the sweep of a START");
      expect_register(IRQ_STATUS, 32'h2, "IRQ_STATUS after BIST during the sweep of a START");
      expect_count(0, "COUNT after the abort");
      clear_bist_memory();
      bist_read_all("after the sweep of a START");
      bist_exit("entry during the sweep of a START");
      write_register(IRQ_STATUS, 32'h2);

      // START and bist_en together
      note("a short period, whose count a START keeps until its abort");
      traffic_period(3, 0, 0);
      finish_period("period before START and bist_en");
      note("STATUS reads while bist_en rises in IDLE find the edge of a register write");
      for (int offset = -2; offset <= 3; offset++) begin
        string label = $sformatf("STATUS read at offset %0d", offset);
        bist_ready_allowed = 0;
        timed_access(1'b0, STATUS, '0, offset, ACTION_BIST, '0, value, result);
        if (value[2:0] == 3'(STATE_BIST) && first_idle != 99)
          fail($sformatf("%s shows BIST after an earlier offset showed IDLE", label));
        else if (value[2:0] == 3'(STATE_IDLE) && first_idle == 99)
          first_idle = offset;
        else if (value[2:0] != 3'(STATE_IDLE) && value[2:0] != 3'(STATE_BIST))
          fail($sformatf("%s shows state %0d", label, value[2:0]));
        wait_bist_ready(400, label);
        bist_exit(label);
      end
      if (first_idle == 99 || first_idle == -2)
        fatal("the STATUS reads did not show both BIST and IDLE");
      note($sformatf("the reads show bist_en up to offset %0d, so START and bist_en meet at offset %0d",
                     first_idle - 1, first_idle + 1));
      expect_count(3, "COUNT after BIST in IDLE");

      for (int offset = first_idle; offset <= first_idle + 2; offset++) begin
        bit taken = offset > first_idle;
        string label;
        if (offset == first_idle)
          label = "START a cycle after bist_en";
        else if (offset == first_idle + 1)
          label = "START and bist_en together";
        else
          label = "START a cycle before bist_en";
        note(label);
        prepare_period();
        bist_ready_allowed = taken ? core_cycle + SWEEP_CYCLES : 0;
        timed_access(1'b1, CMD, 32'h1, offset, ACTION_BIST, '0, value, result);
        expect_count(held_count, $sformatf("%s: COUNT after START", label));
        wait_bist_ready(2 * SWEEP_CYCLES + 400, label);
        expect_status(STATE_BIST, 1'b1, label);
        expect_register(IRQ_STATUS, taken ? 32'h2 : 32'h0, $sformatf("%s: IRQ_STATUS", label));
        if (taken)
          count_cleared = 1'b1;
        else
          reports_seen = held_count;
        expect_count(taken ? 0 : held_count, $sformatf("%s: COUNT in BIST", label));
        bist_exit(label);
        if (!taken) begin
          repeat (SWEEP_CYCLES) @(posedge clk_core);
          expect_status(STATE_IDLE, 1'b0, $sformatf("%s: stopped after BIST", label));
        end
        write_register(IRQ_STATUS, 32'h2);
      end

      // IRQ_STATUS.abort set in the cycle of its clearing write
      note("IRQ_STATUS reads while bist_en aborts a period find the edge at which the abort is set");
      write_register(REPORTS, 0);
      for (int offset = -2; offset <= 3; offset++) begin
        abort_at_offset(1'b0, IRQ_STATUS, '0, offset, value);
        if (value[1] && first_unseen != 99)
          fail($sformatf("IRQ_STATUS read at offset %0d sees the abort after an earlier offset missed it", offset));
        else if (!value[1] && first_unseen == 99)
          first_unseen = offset;
        expect_register(IRQ_STATUS, 32'h2, $sformatf("IRQ_STATUS after the abort at offset %0d", offset));
        write_register(IRQ_STATUS, 32'h2);
      end
      if (first_unseen == 99 || first_unseen == -2)
        fatal("the IRQ_STATUS reads did not both see and miss the abort");
      note($sformatf("the reads miss the abort from offset %0d, where it is set in the cycle of the access",
                     first_unseen));

      for (int offset = first_unseen - 1; offset <= first_unseen + 1; offset++) begin
        bit kept = offset >= first_unseen;
        string label;
        if (offset < first_unseen)
          label = "clearing write a cycle after the abort";
        else if (offset == first_unseen)
          label = "clearing write in the cycle of the abort";
        else
          label = "clearing write a cycle before the abort";
        note(label);
        abort_at_offset(1'b1, IRQ_STATUS, 32'h2, offset, value);
        expect_register(IRQ_STATUS, kept ? 32'h2 : 32'h0, label);
        write_register(IRQ_STATUS, 32'h2);
      end

      // END reaching the ingress on the edge of a beat
      note("END and the first beat of a report at offsets around the edge at which the END reaches the ingress");
      for (int offset = 1; offset <= 5; offset++) begin
        int victim = random_below(LINES);
        int symbol = random_below(32);
        int scale = random_below(8);
        int unsigned beats_before;
        int unsigned reports_before;
        string label = $sformatf("END with a beat at offset %0d", offset);
        prepare_period();
        issue_start();
        wait_state(STATE_ACCUM, 4 * SWEEP_CYCLES, label);
        if (offset == 1)
          expect_count(0, "COUNT when ACCUM begins");

        // Let the reports left waiting by the last round in first
        while (ingress_queue.size() > 0 || ingress_holding)
          @(posedge clk_core);
        repeat (40) @(posedge clk_core);
        beats_before = period_beats;
        reports_before = reports_seen;
        timed_access(1'b1, CMD, 32'h2, offset, ACTION_BEAT, make_beat(victim, 0, symbol, scale, 1'b0, random_samples(128)),
                     value, result);
        end_requested = 1'b1;
        if (!report_open)
          ingress_closed = 1'b1;
        beat_taken[offset] = period_beats > beats_before;
        ingress_queue.push_back(make_beat(victim, 1 + random_below(3), symbol, scale, 1'b1, random_samples(128)));
        queue_report((victim + 1) % LINES, random_below(32), random_below(8), 1, 128);
        wait_ingress_closed(2000, label);
        repeat (100) @(posedge clk_core);
        if (beat_taken[offset] && reports_seen != reports_before + 1)
          fail($sformatf("%s: the report that the beat opened did not end with its err_last", label));
        if (!beat_taken[offset] && reports_seen != reports_before)
          fail($sformatf("%s: a report entered after END", label));
        if (!ingress_holding)
          fail($sformatf("%s: no beat is waiting after END", label));
        expect_count(reports_seen, label);
        finish_period(label);
        if (beat_taken[offset])
          note($sformatf("%s: the beat opened a report, and END waited for its err_last", label));
        else
          note($sformatf("%s: the beat waits for the next period", label));
      end
      foreach (beat_taken[offset])
        if (beat_taken[offset]) begin
          if (last_taken != offset - 1 && offset != 1)
            fail($sformatf("the beat at offset %0d was taken after one at an earlier offset was refused", offset));
          last_taken = offset;
        end
      if (last_taken < 1 || last_taken == 5)
        fatal("the offsets did not reach both a taken and a refused beat");
      note($sformatf("offset %0d is the last whose beat was taken, on the edge at which END reached the ingress",
                     last_taken));

      // The waiting reports make the next period
      note("the waiting reports make a period of their own");
      queued_period();
      finish_period("waiting reports");

      // bist_en on the edge that closes a period and on the next
      bist_meets_close(1'b0, 1'b0, 0);
      bist_meets_close(1'b0, 1'b1, 0);
      bist_meets_close(1'b1, 1'b0, last_taken);
      bist_meets_close(1'b1, 1'b1, last_taken);

      // rst_core_n in scan mode
      note("rst_core_n with scan_mode high: ERROR on the first two hclk edges after it, taken from the fourth");
      set_scan_mode(1'b1);
      for (int edge_number = 1; edge_number <= 4; edge_number++) begin
        @(negedge hclk);
        pulse_core_reset();
        first_access_after_core_reset("rst_core_n in scan mode", edge_number);
      end
      set_scan_mode(1'b0);
      wait_state(STATE_IDLE, 4 * SWEEP_CYCLES, "after rst_core_n in scan mode");
      compare_registers("after rst_core_n in scan mode", 1'b1);
    endtask
  endclass

  // Main sequence
  initial begin : main
    int unsigned watchdog_us;
    $timeformat(-9, 1, " ns", 0);
    watchdog_us = 4000 * TONES / 32;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("part=%s", part_name));
    void'($value$plusargs("seed=%d", run_seed));
    if (TONES != 32 && TONES != 64)
      fatal($sformatf("TONES is %0d, but the window holds 32 or 64 tones", TONES));
    random_state = 32'h2545_F491 ^ (run_seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    model = new();
    load_register_table();
    reset_shadow();

    // Stop every run that hangs
    fork
      begin
        #(watchdog_us * 1000.0);
        fatal($sformatf("watchdog after %0d us of simulated time", watchdog_us));
      end
    join_none

    // Apply both resets for the minimum length with the clocks running
    #1.0;
    rst_core_n_drive = 1'b0;
    hresetn_drive = 1'b0;
    -> ports_changed;
    #(RESET_LENGTH);
    @(negedge hclk);
    hresetn_drive = 1'b1;
    rst_core_n_drive = 1'b1;
    -> ports_changed;
    repeat (2) @(posedge clk_core);
    checks_armed = 1'b1;
    note($sformatf("seed %0d, clk_core period %0.3f ns", run_seed, core_period));
    vce_bench::wait_core_ready("start");
    begin
      bit [31:0] capability;
      vce_bench::read_register(CAP, capability);
      lanes = int'(capability[3:0]) == 1 ? 1 : 2;
    end

    case (test_name)
      "workload": vce_bench::test_workload();
      "random": vce_bench::test_random();
      "backtoback": vce_bench::test_backtoback();
      "saturation": vce_bench::test_saturation();
      "ahb": vce_bench::test_ahb();
      "resets":
        if (part_name == "bridge")
          vce_bench::test_resets_bridge();
        else
          vce_bench::test_resets_traffic();
      "bist": vce_bench::test_bist();
      "period_end": vce_bench::test_period_end();
      "collisions": vce_bench::test_collisions();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    // Nothing may be left owed
    repeat (20) @(posedge clk_core);
    if (pass_owed || egress_expected.size() != 0)
      fail($sformatf("a pass is still owed, %0d beats missing", egress_expected.size()));
    if (errors == 0) begin
      note($sformatf("done after %0d clk_core cycles", core_cycle));
      $display("BENCH PASS");
    end
    else
      fatal($sformatf("%0d errors", errors));
    $finish;
  end

endmodule
