`timescale 1ns/1ps

module wfsa_tb;
  import wfsa_model_pkg::*;
  import wfsa_stim_pkg::*;

  localparam int FILL_NONE = 0;
  localparam int FILL_EXPLICIT = 1;
  localparam int FILL_PLANNED = 2;
  localparam int FILL_BACKGROUND = 3;

  localparam int BACKGROUND_NONE = 0;
  localparam int BACKGROUND_REFILL = 1;
  localparam int BACKGROUND_VIRUS = 2;

  localparam int COMP_RANDOM = 0;
  localparam int COMP_IMAGE = 1;
  localparam int COMP_INVERT = 2;

  localparam bit [8:0] BIST_CTRL = 9'h100;
  localparam bit [8:0] BIST_STAT = 9'h101;

  // BIST that starts with nothing in flight
  localparam int BIST_READY_LOW = 1356;  // cycles that both readies stay low
  localparam int BIST_FILL_QUIET = 4;    // cycles before the fall with no fill accepted

  // CLOCKS AND RESETS

  // Both clocks are built from whole picoseconds, which every simulator
  // places alike. With a period of 4.010 ns the reg_clk edges step 10 ps a
  // cycle through the core period and take every relation to core_clk within
  // 100 cycles. Each run starts reg_clk 5 ps off the 10 ps grid of the
  // core_clk edges, and a high time of 2.000 ns keeps its falling edges off
  // the grid too. No reg_clk edge comes closer than 5 ps to a core_clk edge.
  real    core_period = 1.0;
  real    reg_period;
  longint core_half_ps;
  longint reg_period_ps = 4010;
  longint reg_high_ps = 2000;
  longint reg_start_ps;
  logic   core_clk = 0;
  logic   reg_clk = 0;
  logic   core_rst_n = 1;
  logic   reg_rst_n = 1;

  // PORTS

  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;
  logic         span_valid = 0;
  wire          span_ready;
  logic [127:0] span_data = '0;
  logic         fill_valid = 0;
  wire          fill_ready;
  logic [13:0]  fill_addr = '0;
  logic [7:0]   fill_keep = '0;
  logic [511:0] fill_data = '0;
  wire          pix_valid;
  logic         pix_ready = 0;
  wire  [479:0] pix_data;
  logic [511:0] comp_in = '0;
  wire  [511:0] comp_out;
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [8:0]   reg_addr = '0;
  logic [63:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [63:0]  reg_rdata;

  wfsa_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .span_valid (span_valid),
    .span_ready (span_ready),
    .span_data  (span_data),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_addr  (fill_addr),
    .fill_keep  (fill_keep),
    .fill_data  (fill_data),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_data   (pix_data),
    .comp_in    (comp_in),
    .comp_out   (comp_out),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // BENCH STATE

  string         test_name;
  wfsa_model     model;
  window_planner planner;
  event          core_tick;
  longint        cycle;
  longint        cycle_limit = 20000;
  bit            failed;
  bit            trace;                  // +trace prints register accesses and port activity
  bit            started;                // first reset released: outputs must be known

  span_rec       span_queue [$];
  span_rec       span_offer;
  int            span_count;
  int            spans_accepted;
  int            span_stalls;            // cycles with a span offered and not taken
  int            last_accepted_id = -1;
  bit            span_hold;
  int            span_gap_percent;
  bit            span_noise;

  fill_beat_t    fill_queue [$];
  fill_beat_t    fill_offer;
  int            fill_kind;
  int            fills_accepted;
  int            explicit_pushed;
  int            explicit_accepted;
  int            fill_gap_percent;
  int            background;
  bit            use_planner;
  int            background_address;
  bit [511:0]    virus_pattern;

  int            pix_ready_percent = 100;
  int            pix_stall;
  int            pix_step;               // pix_ready high one cycle in this many, when set
  int            beats_accepted;
  bit            pix_held;
  logic [479:0]  pix_held_data;
  longint        last_beat_cycle;

  int            comp_mode;
  logic [511:0]  comp_seen [2];
  int            comp_edges;
  bit [31:0]     comp_phase;

  bit            drop_offers;
  int            edges_since_release;
  bit            span_rose;
  bit            fill_rose;
  bit            ready_reported;
  bit            watch_ready;            // record readies while BIST should hold them low
  longint        ready_seen_ps;
  longint        last_fill_cycle = -1000;
  bit            fill_ready_seen = 0;
  longint        bist_fall_cycle = -1;   // fill_ready fell for BIST, -1 outside one
  bit            bist_quiet_start = 0;
  int            bist_windows = 0;       // BIST windows measured at fill_ready

  int            reg_resets;
  longint        ack_rise_ps;
  bit            request_in_core_reset;
  bit            reg_ack_seen;
  bit            reg_req_seen;
  logic [63:0]   reg_rdata_seen;

  // The register host drives and samples the port this long after each reg_clk
  // edge, as a register outside would. Acting at the edge itself from a task
  // races the port's own registers, and simulators settle that race apart.
  localparam int REG_HOST_DELAY_PS = 100;

  // Register access latency, in reg_clk cycles from reg_req rising to reg_ack rising
  int            reg_latency_min;
  int            reg_latency_max;
  longint        reg_req_rise_ps = -1;
  longint        reg_req_fall_ps = -1;
  longint        core_reset_change_ps = 0;
  longint        reg_reset_change_ps = 0;
  bit            reg_latency_timed = 0;  // the access now acknowledged met no reset
  bit            reg_latency_late = 0;   // and started right after a register reset
  int            reg_accesses_timed = 0;
  int            reg_accesses_late = 0;
  int            reg_accesses_reset = 0;
  int            reg_latency_seen [2] = '{1 << 30, 0};
  int            reg_access_seen [2] = '{1 << 30, 0};

  // Rows that the random span generator uses, and its column range
  int            traffic_rows0 [$];
  int            traffic_rows1 [$];
  int            traffic_columns = 512;
  int            traffic_max_beats = 6;
  int            traffic_blank_percent = 10;
  bit            traffic_on;
  bit            traffic_blank_only;
  int            traffic_y;

  // One simulator reads $realtime as whole nanoseconds inside the cast, so the
  // time is taken into a variable first.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %.3f ns: %s", $realtime, reason);
    failed = 1;
    $finish;
  endfunction

  // CLOCK EDGES

  // Closest approach of the two clocks' edges over a whole run. Each reg_clk
  // edge keeps its offset from the grid of the greatest common divisor of the
  // reg_clk period and the core_clk half period, and every core_clk edge lies
  // on that grid.
  function automatic void check_clock_edges();
    longint grid;
    longint rest;
    longint offset;
    longint closest;
    grid = reg_period_ps;
    rest = core_half_ps;
    while (rest != 0) begin
      offset = grid % rest;
      grid = rest;
      rest = offset;
    end
    closest = grid;
    for (int i = 0; i < 2; i++) begin
      offset = (reg_start_ps + i * reg_high_ps) % grid;
      if (offset < closest)
        closest = offset;
      if (grid - offset < closest)
        closest = grid - offset;
    end
    if (closest == 0)
      fail("bench: reg_clk edges would meet core_clk edges");
    $display("reg_clk %.3f ns from %.3f ns, core_clk %.3f ns: edges at least %0d ps apart", reg_period_ps / 1000.0,
             reg_start_ps / 1000.0, core_half_ps / 500.0, closest);
  endfunction

  // CORE PORTS

  always @(posedge core_clk) begin
    span_rec    finished;
    string      failure;
    fill_beat_t beat;

    cycle++;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run passed %0d core cycles", cycle_limit));

    // composition bus
    if (comp_edges >= 2 && comp_out !== comp_seen[1])
      fail($sformatf("comp_out is not comp_in of two cycles before (bits differ: %h)", comp_out ^ comp_seen[1]));
    comp_seen[1] = comp_seen[0];
    comp_seen[0] = comp_in;
    comp_edges++;
    comp_phase++;
    case (comp_mode)
      COMP_IMAGE:  for (int i = 0; i < 16; i++) comp_in[32*i +: 32] <= 32'(comp_phase / 4 + 97 * i);
      COMP_INVERT: comp_in <= ~comp_in;
      default:     for (int i = 0; i < 16; i++) comp_in[32*i +: 32] <= $urandom;
    endcase

    // reset rules
    if (core_rst_n !== 1'b1) begin
      if (span_ready !== 1'b0 || fill_ready !== 1'b0 || pix_valid !== 1'b0)
        fail($sformatf("span_ready %b fill_ready %b pix_valid %b during core reset", span_ready, fill_ready, pix_valid));
      edges_since_release = 0;
      span_rose = 0;
      fill_rose = 0;
      ready_reported = 0;
      pix_held = 0;
    end else begin
      // two synchronizer stages and four tile reset stages come first
      if (edges_since_release < 6 && (span_ready !== 1'b0 || fill_ready !== 1'b0))
        fail($sformatf("span_ready or fill_ready high %0d cycles after core reset release", edges_since_release));
      if (span_ready === 1'b1)
        span_rose = 1;
      if (fill_ready === 1'b1)
        fill_rose = 1;
      if (edges_since_release == 64 && !(span_rose && fill_rose))
        fail("span_ready or fill_ready still low 64 cycles after core reset release");
      if (trace && span_rose && !ready_reported) begin
        $display("%.3f ns: span_ready rose %0d cycles after core reset release", $realtime, edges_since_release);
        ready_reported = 1;
      end
      edges_since_release++;
      if (started && $isunknown({span_ready, fill_ready, pix_valid}))
        fail("span_ready, fill_ready or pix_valid unknown");
      if (watch_ready && ready_seen_ps < 0 && (span_ready || fill_ready))
        ready_seen_ps = now_ps();
    end

    // BIST length at the ready outputs
    if (core_rst_n !== 1'b1 || !started) begin
      fill_ready_seen = 0;
      bist_fall_cycle = -1;
    end else begin
      if (fill_ready_seen && fill_ready === 1'b0) begin
        bist_fall_cycle = cycle;
        bist_quiet_start = model.spans.size() == 0 && cycle - last_fill_cycle > BIST_FILL_QUIET;
      end
      if (bist_fall_cycle >= 0 && bist_quiet_start && span_ready !== fill_ready)
        fail($sformatf("span_ready %b and fill_ready %b differ %0d cycles into a BIST started with nothing in flight",
                       span_ready, fill_ready, cycle - bist_fall_cycle));
      if (bist_fall_cycle >= 0 && fill_ready === 1'b1) begin
        if (bist_quiet_start && cycle - bist_fall_cycle != BIST_READY_LOW)
          fail($sformatf("readies low for %0d cycles in a BIST started with nothing in flight, expected %0d",
                         cycle - bist_fall_cycle, BIST_READY_LOW));
        if (cycle - bist_fall_cycle < BIST_READY_LOW)
          fail($sformatf("readies low for %0d cycles in a BIST, fewer than %0d", cycle - bist_fall_cycle,
                         BIST_READY_LOW));
        bist_windows++;
        bist_fall_cycle = -1;
      end
      fill_ready_seen = fill_ready === 1'b1;
    end

    // pixel port
    if (core_rst_n === 1'b1) begin
      if (pix_held && (pix_valid !== 1'b1 || pix_data !== pix_held_data))
        fail("pixel beat withdrawn or changed while pix_ready was low");
      if (pix_valid === 1'b1 && pix_ready) begin
        if ($isunknown(pix_data))
          for (int k = 0; k < 16; k++)
            if ($isunknown(pix_data[30 * k +: 30]))
              fail($sformatf("pixel %0d of beat %0d of span %0d unknown (%h)", k,
                             (model.spans.size() != 0) ? model.spans[0].next_beat : -1,
                             (model.spans.size() != 0) ? model.spans[0].id : -1, pix_data[30 * k +: 30]));
        failure = model.check_beat(pix_data, now_ps(), finished);
        if (failure != "")
          fail(failure);
        beats_accepted++;
        last_beat_cycle = cycle;
        if (finished != null && use_planner)
          planner.release_span(finished);
      end
      pix_held = pix_valid === 1'b1 && !pix_ready;
      pix_held_data = pix_data;
    end
    if (model.spans.size() == 0)
      last_beat_cycle = cycle;
    else if (cycle - last_beat_cycle > 5000)
      fail("no pixel beat for 5000 cycles with spans outstanding");
    if (pix_stall > 0) begin
      pix_stall--;
      pix_ready <= 0;
    end else if (pix_step > 0) begin
      pix_ready <= cycle % pix_step == 0;
    end else begin
      pix_ready <= $urandom_range(99) < pix_ready_percent;
    end

    // offers cut by a core reset
    if (drop_offers) begin
      span_offer = null;
      fill_kind = FILL_NONE;
      drop_offers = 0;
    end

    // span port
    if (span_valid && span_ready !== 1'b1 && core_rst_n === 1'b1)
      span_stalls++;
    if (span_valid && span_ready === 1'b1 && span_offer != null) begin
      model.accept_span(span_offer, now_ps());
      spans_accepted++;
      last_accepted_id = span_offer.id;
      span_offer = null;
    end
    if (span_offer == null && span_queue.size() != 0 && span_can_go(span_queue[0]))
      span_offer = span_queue.pop_front();
    span_valid <= span_offer != null;
    if (span_offer != null)
      span_data <= span_offer.data;

    // fill port
    if (fill_valid && fill_ready === 1'b1)
      last_fill_cycle = cycle;
    if (fill_valid && fill_ready === 1'b1 && fill_kind != FILL_NONE) begin
      model.fill(fill_addr, fill_keep, fill_data);
      fills_accepted++;
      if (fill_kind == FILL_EXPLICIT)
        explicit_accepted++;
      if (fill_kind == FILL_PLANNED)
        planner.fill_accepted(fill_offer);
      fill_kind = FILL_NONE;
    end
    if (fill_kind == FILL_NONE && $urandom_range(99) >= fill_gap_percent) begin
      if (fill_queue.size() != 0 && last_accepted_id >= fill_queue[0].after_span) begin
        fill_offer = fill_queue.pop_front();
        fill_kind = FILL_EXPLICIT;
      end else if (use_planner && planner.next_beat(beat)) begin
        fill_offer = beat;
        fill_kind = FILL_PLANNED;
      end else if (background == BACKGROUND_REFILL) begin
        fill_offer = static_beat(7'(background_address));
        background_address = (background_address + 1) % 128;
        fill_kind = FILL_BACKGROUND;
      end else if (background == BACKGROUND_VIRUS) begin
        fill_offer.address = {7'(72 + background_address), 7'(127 - background_address)};
        fill_offer.keep = 8'hff;
        fill_offer.data = virus_pattern;
        virus_pattern = ~virus_pattern;
        background_address = (background_address + 1) % 56;
        fill_kind = FILL_BACKGROUND;
      end
    end
    fill_valid <= fill_kind != FILL_NONE;
    if (fill_kind != FILL_NONE) begin
      fill_addr <= fill_offer.address;
      fill_keep <= fill_offer.keep;
      fill_data <= fill_offer.data;
    end

    if (trace && cycle % 500 == 0)
      $display("%.3f ns: span %b/%b queue %0d out %0d, fill %b/%b queue %0d accepted %0d, pix %b/%b beats %0d",
               $realtime, span_valid, span_ready, span_queue.size(), model.spans.size(), fill_valid, fill_ready,
               fill_queue.size(), fills_accepted, pix_valid, pix_ready, beats_accepted);
    -> core_tick;
  end

  function automatic bit span_can_go(span_rec s);
    if (span_hold || explicit_accepted < s.after_fill)
      return 0;
    if (use_planner && !planner.ready(s))
      return 0;
    if (s.gap > 0) begin
      s.gap--;
      return 0;
    end
    return 1;
  endfunction

  // REGISTER PORT RULES

  always @(posedge reg_ack) begin
    ack_rise_ps = now_ps();
    if (request_in_core_reset && core_rst_n === 1'b0)
      fail("reg_ack rose during core reset for an access offered in it");
    check_reg_latency();
  end

  // REGISTER ACCESS LATENCY
  // An access is timed when no reset moved between reg_req rising and reg_ack
  // rising. A request raised between the first and second reg_clk edges after
  // the register reset's release takes one cycle more, because the reset
  // synchronizer still holds the port registers at the second edge.

  // Edge lists, since one simulator never runs a block on a level-only event
  // control whose body does not read the signal.
  always @(posedge core_rst_n or negedge core_rst_n)
    core_reset_change_ps = now_ps();

  always @(posedge reg_rst_n or negedge reg_rst_n)
    reg_reset_change_ps = now_ps();

  always @(posedge reg_req)
    reg_req_rise_ps = now_ps();

  always @(negedge reg_req)
    reg_req_fall_ps = now_ps();

  function automatic int reg_cycles(longint span_ps);
    return int'((span_ps + reg_period_ps / 2) / reg_period_ps);
  endfunction

  function automatic void check_reg_latency();
    int latency;
    int late;
    reg_latency_timed = reg_req_rise_ps >= 0 && core_rst_n === 1'b1 && reg_rst_n === 1'b1
                        && core_reset_change_ps < reg_req_rise_ps && reg_reset_change_ps < reg_req_rise_ps;
    if (!reg_latency_timed) begin
      reg_accesses_reset++;
      return;
    end
    late = reg_req_rise_ps - reg_reset_change_ps <= reg_period_ps + REG_HOST_DELAY_PS;
    latency = reg_cycles(ack_rise_ps - reg_req_rise_ps);
    if (trace)
      $display("%.3f ns: reg_ack rose %0d reg_clk cycles after reg_req%s", $realtime, latency,
               late ? ", right after a register reset" : "");
    if (latency < reg_latency_min + late || latency > reg_latency_max + late)
      fail($sformatf("reg_ack rose %0d reg_clk cycles after reg_req, outside %0d to %0d%s", latency,
                     reg_latency_min + late, reg_latency_max + late,
                     late ? " for a request right after a register reset" : ""));
    reg_latency_late = late;
    if (late) begin
      reg_accesses_late++;
    end else begin
      reg_accesses_timed++;
      if (latency < reg_latency_seen[0])
        reg_latency_seen[0] = latency;
      if (latency > reg_latency_seen[1])
        reg_latency_seen[1] = latency;
    end
  endfunction

  // The interface's range. reg_ack rises 5 + floor(((2 + S) * Tcore + phase) / Treg)
  // reg_clk cycles after reg_req, for 1 to 19 core cycles of service S and a
  // phase under one core cycle. The plusargs can only narrow it.
  function automatic void set_reg_latency_range();
    int narrower;
    reg_latency_min = 5 + int'(6 * core_half_ps / reg_period_ps);
    reg_latency_max = 5 + int'((44 * core_half_ps - 1) / reg_period_ps);
    if ($value$plusargs("reg_latency_min=%d", narrower) && narrower > reg_latency_min)
      reg_latency_min = narrower;
    if ($value$plusargs("reg_latency_max=%d", narrower) && narrower < reg_latency_max)
      reg_latency_max = narrower;
  endfunction

  // reg_ack falls on the second reg_clk edge that samples reg_req low
  always @(negedge reg_ack) begin
    int full;
    if (reg_latency_timed && reg_rst_n === 1'b1 && reg_reset_change_ps < reg_req_fall_ps
        && reg_req_fall_ps > reg_req_rise_ps) begin
      if (reg_cycles(now_ps() - reg_req_fall_ps) != 2)
        fail($sformatf("reg_ack fell %0d reg_clk cycles after reg_req, expected 2",
                       reg_cycles(now_ps() - reg_req_fall_ps)));
      full = reg_cycles(now_ps() - reg_req_rise_ps);
      if (!reg_latency_late && full < reg_access_seen[0])
        reg_access_seen[0] = full;
      if (!reg_latency_late && full > reg_access_seen[1])
        reg_access_seen[1] = full;
    end
    reg_latency_timed = 0;
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      if (reg_ack !== 1'b0)
        fail("reg_ack high during register reset");
      reg_ack_seen = 0;
      reg_req_seen = 0;
    end else begin
      if (started && $isunknown(reg_ack))
        fail("reg_ack unknown");
      if (reg_ack === 1'b1 && !reg_ack_seen && !reg_req_seen)
        fail("reg_ack rose without a request");
      if (reg_ack === 1'b0 && reg_ack_seen && reg_req_seen)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack === 1'b1 && reg_ack_seen && reg_rdata !== reg_rdata_seen)
        fail("reg_rdata changed while reg_ack was high");
      reg_ack_seen = reg_ack === 1'b1;
      reg_req_seen = reg_req;
      reg_rdata_seen = reg_rdata;
    end
  end

  // REGISTER HOST

  task automatic reg_host_step();
    @(posedge reg_clk);
    #(REG_HOST_DELAY_PS / 1000.0);
  endtask

  // Four-phase access; completed is 0 when a register reset cut it
  task automatic reg_access(input bit write, input bit [8:0] address, input bit [63:0] wdata,
                            output bit [63:0] rdata, output bit completed);
    int waited;
    int resets_at_start;
    completed = 0;
    rdata = '0;
    reg_host_step();
    resets_at_start = reg_resets;
    if (reg_rst_n !== 1'b1)
      return;
    reg_req <= 1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= wdata;
    request_in_core_reset = core_rst_n === 1'b0;
    if (write)
      model.register_write(address, wdata, now_ps());
    waited = 0;
    forever begin
      reg_host_step();
      if (reg_resets != resets_at_start) begin
        reg_req <= 0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > 400)
        fail($sformatf("no reg_ack for %s of 0x%03h", write ? "write" : "read", address));
    end
    rdata = reg_rdata;
    if (write) begin
      model.register_ack(ack_rise_ps);
      if (rdata !== '0)
        fail($sformatf("reg_rdata %h after a write of 0x%03h", rdata, address));
    end
    request_in_core_reset = 0;
    reg_req <= 0;
    waited = 0;
    forever begin
      reg_host_step();
      if (reg_resets != resets_at_start || reg_ack === 1'b0)
        break;
      waited++;
      if (waited > 400)
        fail($sformatf("reg_ack stayed high after 0x%03h", address));
    end
    completed = 1;
    if (trace)
      $display("%.3f ns: register %s 0x%03h %h", $realtime, write ? "write" : "read ", address, write ? wdata : rdata);
  endtask

  task automatic reg_write_word(bit [8:0] address, bit [63:0] data);
    bit [63:0] rdata;
    bit        completed;
    reg_access(1, address, data, rdata, completed);
    if (!completed)
      fail($sformatf("bench: write of 0x%03h cut by a register reset", address));
  endtask

  task automatic reg_read_word(bit [8:0] address, output bit [63:0] rdata);
    bit completed;
    reg_access(0, address, '0, rdata, completed);
    if (!completed)
      fail($sformatf("bench: read of 0x%03h cut by a register reset", address));
  endtask

  task automatic reg_read_check(bit [8:0] address);
    bit [63:0] expected;
    bit [63:0] rdata;
    bit        known;
    reg_read_word(address, rdata);
    expected = model.register_read(address, known);
    if (known && rdata !== expected)
      fail($sformatf("register read of 0x%03h: expected %h got %h", address, expected, rdata));
  endtask

  // DESCRIPTORS

  function automatic bit [63:0] desc_word0(int x_lo, int x_hi, int y0, int band_l, int band_r, int win);
    bit [63:0] word;
    word[11:0] = 12'(x_lo);
    word[23:12] = 12'(x_hi);
    word[35:24] = 12'(y0);
    word[38:36] = 3'(band_l);
    word[41:39] = 3'(band_r);
    word[45:42] = 4'(win);
    word[63:46] = 18'($urandom);
    return word;
  endfunction

  function automatic bit [63:0] desc_word1(int u0, int v0, int su, int sv);
    return {12'(sv), 12'(su), 20'(v0), 20'(u0)};
  endfunction

  function automatic bit [8:0] desc_address(int eye, int descriptor, int word);
    return {1'b0, 1'(eye), 6'(descriptor), 1'(word)};
  endfunction

  task automatic write_desc(int eye, int descriptor, bit [63:0] word0, bit [63:0] word1);
    reg_write_word(desc_address(eye, descriptor, 0), word0);
    reg_write_word(desc_address(eye, descriptor, 1), word1);
  endtask

  task automatic write_row(int eye, int row, bit [63:0] word0 [8], bit [63:0] word1 [8]);
    for (int c = 0; c < 8; c++)
      write_desc(eye, 8 * row + c, word0[c], word1[c]);
  endtask

  // Regions of random widths and bands over columns 0 to about 500
  task automatic write_random_row(int eye, int row);
    bit [63:0] word0 [8];
    bit [63:0] word1 [8];
    int        x;
    int        width;
    x = 8 * $urandom_range(0, 3);
    for (int c = 0; c < 8; c++) begin
      width = 8 * $urandom_range(1, 10);
      word0[c] = desc_word0(x + $urandom_range(0, 7), x + width + $urandom_range(0, 7), $urandom_range(0, 20),
                            $urandom_range(0, 6), $urandom_range(0, 6), $urandom_range(0, 15));
      word1[c] = desc_word1($urandom, $urandom, $urandom_range('h100, 'h480), $urandom_range('h100, 'h480));
      x = x + width + (($urandom_range(0, 4) == 0) ? 8 : 0);
    end
    write_row(eye, row, word0, word1);
  endtask

  // SPANS AND FILLS

  function automatic span_rec new_span(int y, int x0, int beats, int row0, int row1, bit blank0 = 0, bit blank1 = 0);
    span_rec s;
    s = new(span_count, 12'(y), 12'(x0), beats, 3'(row0), 3'(row1), blank0, blank1);
    span_count++;
    if (span_noise) begin
      s.data[14:12] = 3'($urandom);
      s.data[127:40] = 88'({$urandom, $urandom, $urandom});
    end
    s.after_fill = explicit_pushed;
    return s;
  endfunction

  function automatic void push_span(span_rec s);
    if (use_planner)
      planner.plan(s);
    span_queue.push_back(s);
  endfunction

  function automatic void push_fill(fill_beat_t beat);
    explicit_pushed++;
    fill_queue.push_back(beat);
  endfunction

  function automatic void push_window();
    for (int a = 0; a < 128; a++)
      push_fill(static_beat(7'(a)));
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_room(int depth);
    while (span_queue.size() >= depth)
      @(core_tick);
  endtask

  task automatic wait_fills();
    while (explicit_accepted < explicit_pushed)
      @(core_tick);
  endtask

  task automatic wait_idle();
    while (span_queue.size() != 0 || span_offer != null || model.spans.size() != 0 || fill_queue.size() != 0
           || fill_kind == FILL_EXPLICIT || (use_planner && (planner.pending() != 0 || fill_kind == FILL_PLANNED)))
      @(core_tick);
  endtask

  // Beats of the given number of spans, with pix_ready held high, must leave on consecutive cycles
  task automatic check_stream(int spans, int beats);
    int     beats_before;
    longint first_cycle;
    beats_before = beats_accepted;
    while (beats_accepted == beats_before)
      @(core_tick);
    first_cycle = last_beat_cycle;
    while (beats_accepted < beats_before + beats)
      @(core_tick);
    if (last_beat_cycle - first_cycle + 1 != beats)
      fail($sformatf("%0d beats of %0d spans of loaded rows took %0d cycles with pix_ready high", beats, spans,
                     last_beat_cycle - first_cycle + 1));
  endtask

  // Random spans over the traffic rows until traffic_on falls
  task automatic span_traffic();
    span_rec s;
    int      beats;
    int      x0;
    while (traffic_on) begin
      wait_room(3);
      if (!traffic_on)
        break;
      if (traffic_blank_only) begin
        s = new_span(traffic_y, 8 * $urandom_range(0, 511), $urandom_range(1, 3), 0, 0, 1, 1);
      end else begin
        beats = $urandom_range(1, traffic_max_beats);
        x0 = 8 * $urandom_range(0, traffic_columns / 8 - 1);
        s = new_span(traffic_y, x0, beats, traffic_rows0[$urandom_range(0, traffic_rows0.size() - 1)],
                     traffic_rows1[$urandom_range(0, traffic_rows1.size() - 1)],
                     $urandom_range(99) < traffic_blank_percent, $urandom_range(99) < traffic_blank_percent);
      end
      s.gap = ($urandom_range(99) < span_gap_percent) ? $urandom_range(1, 6) : 0;
      push_span(s);
      traffic_y = (traffic_y + $urandom_range(0, 2)) % 24;
    end
  endtask

  // RESETS

  // Bench side of a core reset: traffic in flight is gone, the window must be refilled
  function automatic void on_core_reset(bit refill);
    model.core_reset();
    planner.clear();
    span_queue.delete();
    fill_queue.delete();
    explicit_accepted = explicit_pushed;
    drop_offers = 1;
    push_span(new_span(0, 8 * $urandom_range(0, 511), 1, 0, 0, 1, 1));
    if (refill)
      push_window();
  endfunction

  task automatic check_core_outputs_low();
    #0.05;
    if (span_ready !== 1'b0 || fill_ready !== 1'b0 || pix_valid !== 1'b0)
      fail("span_ready, fill_ready or pix_valid not low right after core reset assertion");
  endtask

  task automatic check_reg_outputs_low();
    #0.05;
    if (reg_ack !== 1'b0)
      fail("reg_ack not low right after register reset assertion");
  endtask

  // Core reset of the given length, asserted now
  task automatic core_reset_pulse(int cycles, bit refill);
    core_rst_n = 0;
    on_core_reset(refill);
    check_core_outputs_low();
    #(cycles * core_period - 0.05);
    core_rst_n = 1;
  endtask

  task automatic reg_reset_pulse(int cycles);
    reg_rst_n = 0;
    reg_resets++;
    check_reg_outputs_low();
    #(cycles * reg_period - 0.05);
    reg_rst_n = 1;
  endtask

  task automatic both_reset_pulse(bit refill);
    core_rst_n = 0;
    reg_rst_n = 0;
    reg_resets++;
    on_core_reset(refill);
    check_core_outputs_low();
    check_reg_outputs_low();
    #(32 * core_period - 0.1);
    core_rst_n = 1;
    if (8 * reg_period > 32 * core_period)
      #(8 * reg_period - 32 * core_period);
    reg_rst_n = 1;
  endtask

  // Both resets from the unknown start state
  task automatic power_on_reset(int core_cycles, int reg_cycles);
    #0.2;
    core_rst_n = 0;
    reg_rst_n = 0;
    reg_resets++;
    #(core_cycles * core_period);
    core_rst_n = 1;
    if (reg_cycles * reg_period > core_cycles * core_period)
      #(reg_cycles * reg_period - core_cycles * core_period);
    reg_rst_n = 1;
    started = 1;
  endtask

  // Descriptor commit cut by a reset at a given point of its transfer, then read back
  task automatic cut_commit(int eye, int descriptor, int offset_cycles, real fraction, int which,
                            output bit [63:0] old0, output bit [63:0] old1,
                            output bit [63:0] new0, output bit [63:0] new1,
                            output bit [63:0] got0, output bit [63:0] got1);
    desc_version_t previous;
    bit [63:0]     rdata;
    bit            completed;
    previous = model.latest_desc(eye, descriptor);
    old0 = previous.word0;
    old1 = previous.word1;
    new0 = desc_word0($urandom, $urandom, $urandom, $urandom, $urandom, $urandom);
    new1 = {$urandom, $urandom};
    reg_write_word(desc_address(eye, descriptor, 0), new0);
    fork
      reg_access(1, desc_address(eye, descriptor, 1), new1, rdata, completed);
      begin
        @(posedge reg_clk);
        repeat (offset_cycles) @(posedge reg_clk);
        #(fraction * reg_period);
        case (which)
          0: core_reset_pulse(32, 1);
          1: reg_reset_pulse(8);
          default: both_reset_pulse(1);
        endcase
      end
    join
    reg_read_word(desc_address(eye, descriptor, 1), got1);
    reg_read_word(desc_address(eye, descriptor, 0), got0);
    model.force_desc(eye, descriptor, got0, got1, now_ps());
    if (trace)
      $display("%.3f ns: %s reset %0d cycles into a commit: even word %s, odd word %s", $realtime,
               (which == 0) ? "core" : (which == 1) ? "register" : "double", offset_cycles,
               (got0 === new0) ? "new" : (got0 === old0) ? "old" : "other",
               (got1 === new1) ? "new" : (got1 === old1) ? "old" : "other");
  endtask

  // BIST

  // Start BIST, poll until done and check the status. With idle set, nothing may be in flight at the start.
  task automatic run_bist(bit [35:0] expected_fails, bit [63:0] status_before = 64'h0, bit idle = 0);
    bit [63:0] status;
    bit [63:0] rdata;
    longint    start_ps;
    longint    last_busy_ps;
    longint    request_ps;
    int        polls;
    int        windows_before;

    reg_read_word(BIST_STAT, status);
    if (status !== status_before)
      fail($sformatf("BIST_STAT %h before BIST, expected %h", status, status_before));

    // spans still waiting would be accepted after BIST and read an undefined window
    traffic_blank_only = 1;
    span_queue.delete();
    while (span_offer != null && !(span_offer.blank[0] && span_offer.blank[1]))
      @(core_tick);
    windows_before = bist_windows;
    reg_write_word(BIST_CTRL, 64'h1);
    model.bist_busy = 1;
    start_ps = now_ps();
    wait_cycles(16);
    ready_seen_ps = -1;
    watch_ready = 1;

    // descriptor accesses while busy do nothing and read 0
    reg_read_word(BIST_STAT, status);
    if (status[1:0] !== 2'b01)
      fail($sformatf("BIST_STAT %h right after the start, expected busy", status));
    last_busy_ps = now_ps();
    reg_read_word(desc_address(0, 3, 1), rdata);
    if (rdata !== 64'h0)
      fail($sformatf("descriptor read during BIST returned %h", rdata));
    reg_write_word(desc_address(1, 9, 1), {$urandom, $urandom});

    polls = 0;
    forever begin
      request_ps = now_ps();
      reg_read_word(BIST_STAT, status);
      if (status[63:36] !== '0)
        fail($sformatf("BIST_STAT %h has reserved bits set", status));
      if (status[0] === 1'b1) begin
        if (status[1] !== 1'b0)
          fail($sformatf("BIST_STAT %h busy and done together", status));
        last_busy_ps = request_ps;
      end else begin
        break;
      end
      polls++;
      if (polls > 400)
        fail("BIST still busy after 400 polls");
    end
    watch_ready = 0;
    if (bist_windows != windows_before + 1)
      fail("bench: BIST not seen as one low window of fill_ready");
    if (idle && !bist_quiet_start)
      fail("bench: BIST meant to start idle had traffic in flight");
    if (ready_seen_ps >= 0 && ready_seen_ps < last_busy_ps)
      fail($sformatf("span_ready or fill_ready high at %.3f ns while BIST was busy", ready_seen_ps / 1000.0));
    if (status[1] !== 1'b1)
      fail($sformatf("BIST_STAT %h after busy fell, expected done", status));
    if (status[35:2] !== expected_fails[35:2])
      fail($sformatf("BIST fail bits %h, expected %h", status[35:2], expected_fails[35:2]));
    foreach (model.spans[i])
      if (model.spans[i].accepted_ps < start_ps)
        fail($sformatf("span %0d accepted before BIST is still outstanding", model.spans[i].id));
    model.bist_end(now_ps());

    reg_read_word(BIST_STAT, rdata);
    if (rdata !== status)
      fail($sformatf("BIST_STAT changed from %h to %h after done", status, rdata));
  endtask

  // TESTS

  // Sustained workload at scale 1.0 with integer origins, then spans across bands
  task automatic test_workload();
    bit [63:0] word0 [8];
    bit [63:0] word1 [8];
    longint    window_start;
    int        beats_start;
    int        beats_window;
    int        eye_u [2];
    int        eye_v [2];
    bit        producer_done;

    image_like = 1;
    comp_mode = COMP_IMAGE;
    use_planner = 1;
    pix_ready_percent = 100;
    power_on_reset(40, 10);

    eye_u = '{0, 512};
    eye_v = '{0, 16};
    for (int eye = 0; eye < 2; eye++) begin
      word0[0] = desc_word0(0, 1024, 0, 0, 3, 0);
      word1[0] = desc_word1(eye_u[eye] << 8, eye_v[eye] << 8, 'h400, 'h400);
      word0[1] = desc_word0(1024, 2048, 0, 2, 4, 0);
      word1[1] = desc_word1((eye_u[eye] + 2088) << 8, eye_v[eye] << 8, 'h400, 'h400);
      word0[2] = desc_word0(2048, 3072, 0, 4, 0, 0);
      word1[2] = desc_word1((eye_u[eye] + 3136) << 8, eye_v[eye] << 8, 'h400, 'h400);
      for (int c = 3; c < 8; c++) begin
        word0[c] = desc_word0(0, 0, 0, 0, 0, 0);
        word1[c] = desc_word1(0, 0, 'h400, 'h400);
      end
      write_row(eye, (eye == 1) ? 5 : 2, word0, word1);
    end

    // hold spans until the fills are four row pairs ahead
    span_hold = 1;
    producer_done = 0;
    fork
      begin
        for (int y = 0; y < 96; y++) begin
          wait_room(12);
          push_span(new_span(y, 256, 16, 2, 5));
        end
        for (int i = 0; i < 24; i++) begin
          wait_room(12);
          push_span(new_span(96 + i, (i % 2 == 1) ? 2016 : 992, 8, 2, 5));
        end
        producer_done = 1;
      end
    join_none
    while (fills_accepted < 128)
      @(core_tick);
    span_hold = 0;

    // pixels per cycle away from edges
    while (beats_accepted < 200)
      @(core_tick);
    window_start = cycle;
    beats_start = beats_accepted;
    wait_cycles(1024);
    beats_window = beats_accepted - beats_start;
    $display("FIGURE pixels_per_cycle %.2f", 16.0 * beats_window / real'(cycle - window_start));
    if (16.0 * beats_window / real'(cycle - window_start) < 15.9)
      fail($sformatf("%0d beats in %0d cycles away from bands, expected one a cycle", beats_window, cycle - window_start));

    while (!producer_done)
      @(core_tick);
    wait_idle();
    if (planner.conflicts != 0)
      fail($sformatf("bench: workload spans share buffer words %0d times", planner.conflicts));
  endtask

  // Every lane blends over random texels while every bank is read and written each cycle
  task automatic test_virus();
    bit [63:0] word0 [8];
    bit [63:0] word1 [8];
    longint    stop_cycle;
    int        y;
    realtime   steady_from;

    comp_mode = COMP_INVERT;
    comp_in = {16{$urandom}};
    pix_ready_percent = 100;
    power_on_reset(40, 10);

    // random texels in surface tiles 0 to 8 of the window
    for (int a = 0; a < 72; a++)
      push_fill(static_beat(7'(a)));

    // Regions of eight columns with bands of four on both sides, so that every
    // pixel of columns 8 to 55 blends. Odd regions sample 12 texels further
    // right than even ones, so that each fetch of a tile reads other words than
    // the fetch before, and the read data change from read to read.
    for (int eye = 0; eye < 2; eye++) begin
      for (int c = 0; c < 8; c++) begin
        word0[c] = desc_word0(8 * c, 8 * c + 8, 0, 4, 4, 0);
        word1[c] = desc_word1(((8 * c + 12 * (c % 2)) << 8) + $urandom_range(1, 255), $urandom_range(1, 255),
                              'h400, 'h400);
      end
      write_row(eye, 0, word0, word1);
    end
    wait_fills();

    // dummy fills go to tiles 9 to 15 of the window, which no span reads
    virus_pattern = {16{$urandom}};
    background = BACKGROUND_VIRUS;
    stop_cycle = cycle + 2000;
    fork
      begin
        wait_cycles(200);
        steady_from = $realtime;
      end
    join_none
    y = 0;
    while (cycle < stop_cycle) begin
      wait_room(4);
      push_span(new_span(y, 8, 6, 0, 0));
      y = (y + 1) % 6;
    end

    // power window: the steady part of the traffic, for the IR analysis
    $display("FIGURE virus_from_ns %.1f", steady_from);
    $display("FIGURE virus_to_ns %.1f", $realtime);
    background = BACKGROUND_NONE;
    wait_idle();
  endtask

  // Bands, narrow regions, bounded values, window offsets and column wrap
  task automatic test_bands();
    bit [63:0] word0 [8];
    bit [63:0] word1 [8];
    int        rows [4][2];
    int        span_rows [3];
    int        x0;

    span_noise = 1;
    pix_ready_percent = 90;
    power_on_reset(40, 10);
    push_window();

    // eye 0 row 0: three 8-column regions banded on both sides, clamped bands and scales
    word0[0] = desc_word0(0, 64, 4, 3, 4, 0);
    word1[0] = desc_word1('h01080, 'h00240, 'h400, 'h400);
    word0[1] = desc_word0(64, 72, 4, 4, 4, 3);
    word1[1] = desc_word1('h02833, 'h00380, 'h7ff, 'h300);
    word0[2] = desc_word0(72, 80, 2, 4, 4, 5);
    word1[2] = desc_word1('h03c00, 'h00100, 'h400, 'hfff);
    word0[3] = desc_word0(80, 88, 9, 4, 7, 1);
    word1[3] = desc_word1('h050c0, 'h00410, 'h3ff, 'h401);
    word0[4] = desc_word0(88, 200, 0, 6, 2, 7);
    word1[4] = desc_word1('h06a11, 'h00277, 'h155, 'h2aa);
    word0[5] = desc_word0(200, 208, 3, 5, 5, 2);
    word1[5] = desc_word1('h0a000, 'h00500, 'h400, 'h400);
    word0[6] = desc_word0(208, 400, 6, 1, 3, 9);
    word1[6] = desc_word1('h0b0f0, 'h00123, 'h0c0, 'h400);
    word0[7] = desc_word0(400, 512, 1, 3, 5, 4);
    word1[7] = desc_word1('h0c808, 'h00045, 'h400, 'h200);
    write_row(0, 0, word0, word1);

    // eye 1 row 0: low bits set, empty regions, a column gap, a region at the top of the row
    word0[0] = desc_word0('h013, 'h04d, 2, 2, 3, 0);
    word1[0] = desc_word1('h00a80, 'h00180, 'h400, 'h400);
    word0[1] = desc_word0('h100, 'h0f8, 0, 0, 2, 6);
    word1[1] = desc_word1('h03000, 'h00200, 'h300, 'h400);
    word0[2] = desc_word0('h200, 'h200, 0, 3, 3, 0);
    word1[2] = desc_word1('h04000, 'h00100, 'h400, 'h400);
    word0[3] = desc_word0('h080, 'h100, 5, 4, 0, 2);
    word1[3] = desc_word1('h05040, 'h00300, 'h400, 'h380);
    word0[4] = desc_word0('h100, 'h180, 0, 0, 4, 11);
    word1[4] = desc_word1('h06001, 'h00280, 'h401, 'h400);
    word0[5] = desc_word0('h180, 'h188, 7, 4, 4, 13);
    word1[5] = desc_word1('h070ff, 'h000ff, 'h400, 'h400);
    word0[6] = desc_word0('h18f, 'h200, 1, 4, 1, 4);
    word1[6] = desc_word1('h08080, 'h00080, 'h233, 'h400);
    word0[7] = desc_word0('hfc0, 'hfff, 0, 4, 4, 8);
    word1[7] = desc_word1('h09000, 'h00300, 'h400, 'h400);
    write_row(1, 0, word0, word1);

    // eye 0 row 1: regions whose texels share low tile bits, kept apart by window offsets
    word0[0] = desc_word0(0, 64, 0, 0, 2, 0);
    word1[0] = desc_word1('h00040, 'h00100, 'h400, 'h400);
    word0[1] = desc_word0(64, 128, 0, 2, 1, 8);
    word1[1] = desc_word1('h40040, 'h00180, 'h400, 'h400);
    word0[2] = desc_word0(128, 192, 0, 3, 0, 8);
    word1[2] = desc_word1('h84040, 'h00100, 'h400, 'h400);
    word0[3] = desc_word0(192, 256, 0, 0, 4, 12);
    word1[3] = desc_word1('hfff00, 'hfff80, 'h400, 'h400);
    word0[4] = desc_word0(256, 264, 3, 4, 4, 4);
    word1[4] = desc_word1('h00cc0, 'h00210, 'h400, 'h400);
    word0[5] = desc_word0(264, 320, 0, 4, 0, 12);
    word1[5] = desc_word1('h00400, 'h00000, 'h200, 'h200);
    word0[6] = desc_word0(320, 384, 8, 0, 4, 0);
    word1[6] = desc_word1('h40800, 'h00300, 'h400, 'h400);
    word0[7] = desc_word0(384, 448, 8, 4, 0, 8);
    word1[7] = desc_word1('h80800, 'h00300, 'h400, 'h400);
    write_row(0, 1, word0, word1);

    // eye 1 row 1: small scales and a row origin far above the span rows
    word0[0] = desc_word0(0, 128, 'hf00, 0, 4, 5);
    word1[0] = desc_word1('h01234, 'h05678, 'h100, 'h080);
    word0[1] = desc_word0(128, 136, 'h010, 4, 4, 1);
    word1[1] = desc_word1('h02000, 'h00400, 'h0aa, 'h3ff);
    word0[2] = desc_word0(136, 256, 'h800, 4, 2, 2);
    word1[2] = desc_word1('hfff80, 'h00000, 'h001, 'h001);
    word0[3] = desc_word0(256, 320, 0, 2, 4, 3);
    word1[3] = desc_word1('h03333, 'h00555, 'h000, 'h000);
    word0[4] = desc_word0(320, 328, 2, 4, 4, 6);
    word1[4] = desc_word1('h04444, 'h00222, 'h3c0, 'h080);
    word0[5] = desc_word0(328, 336, 2, 4, 4, 7);
    word1[5] = desc_word1('h05555, 'h00333, 'h200, 'h100);
    word0[6] = desc_word0(336, 448, 2, 4, 4, 8);
    word1[6] = desc_word1('h06666, 'h00444, 'h155, 'h155);
    word0[7] = desc_word0(448, 512, 2, 4, 0, 9);
    word1[7] = desc_word1('h07777, 'h00111, 'h400, 'h400);
    write_row(1, 1, word0, word1);
    wait_fills();

    // every row pairing over columns 0 to 511, rows above and below the origins
    rows = '{'{0, 0}, '{1, 1}, '{0, 1}, '{1, 0}};
    span_rows = '{0, 5, 13};
    foreach (rows[r])
      foreach (span_rows[i])
        for (x0 = 0; x0 < 512; x0 += 64) begin
          wait_room(4);
          push_span(new_span(span_rows[i], x0, 8, rows[r][0], rows[r][1],
                             $urandom_range(0, 15) == 0, $urandom_range(0, 15) == 0));
        end

    // column wrap, a long span and blank eyes
    push_span(new_span(3, 4064, 8, 0, 0));
    push_span(new_span(4, 4032, 12, 1, 0));
    push_span(new_span(6, 0, 256, 0, 1));
    push_span(new_span(7, 64, 4, 0, 0, 1, 0));
    push_span(new_span(7, 64, 4, 0, 0, 0, 1));
    push_span(new_span(7, 64, 4, 0, 0, 1, 1));
    wait_idle();
  endtask

  // Random pixel and span stalls, long output stalls, streamed fills
  task automatic test_backpressure();
    bit [63:0] word0 [8];
    bit [63:0] word1 [8];
    int        y;
    bit        producer_done;

    use_planner = 1;
    span_noise = 1;
    span_gap_percent = 30;
    fill_gap_percent = 30;
    pix_ready_percent = 60;
    power_on_reset(40, 10);

    word0[0] = desc_word0(0, 2048, 0, 0, 2, 0);
    word1[0] = desc_word1('h00000, 'h00000, 'h03f, 'h400);
    word0[1] = desc_word0(2048, 2560, 0, 2, 4, 0);
    word1[1] = desc_word1('h40080, 'h00040, 'h300, 'h380);
    word0[2] = desc_word0(2560, 2568, 0, 4, 4, 0);
    word1[2] = desc_word1('h4c0c0, 'h00000, 'h400, 'h400);
    word0[3] = desc_word0(2568, 3072, 0, 4, 0, 0);
    word1[3] = desc_word1('h50000, 'h00080, 'h400, 'h400);
    for (int c = 4; c < 8; c++) begin
      word0[c] = desc_word0(0, 0, 0, 0, 0, 0);
      word1[c] = desc_word1(0, 0, 0, 0);
    end
    write_row(0, 3, word0, word1);
    word0[0] = desc_word0(0, 512, 0, 0, 3, 0);
    word1[0] = desc_word1('h00000, 'h00000, 'h400, 'h400);
    word0[1] = desc_word0(512, 1024, 0, 3, 0, 0);
    word1[1] = desc_word1('h08080, 'h00080, 'h2c0, 'h400);
    for (int c = 2; c < 8; c++) begin
      word0[c] = desc_word0(0, 0, 0, 0, 0, 0);
      word1[c] = desc_word1(0, 0, 0, 0);
    end
    write_row(1, 4, word0, word1);

    producer_done = 0;
    fork
      begin
        y = 0;
        for (int i = 0; i < 150; i++) begin
          wait_room(6);
          if (i == 40)
            push_span(new_span(y, 0, 256, 3, 4, 0, 1));
          else
            push_span(new_span(y, 8 * $urandom_range(0, 383), $urandom_range(1, 12), 3, 4,
                               $urandom_range(0, 19) == 0, $urandom_range(0, 19) == 0));
          if ($urandom_range(0, 3) == 0)
            y++;
        end
        producer_done = 1;
      end
    join_none

    // long output stalls while spans keep arriving
    repeat (3) begin
      wait_cycles(400);
      pix_stall = $urandom_range(200, 400);
    end
    while (!producer_done)
      @(core_tick);
    wait_idle();

    // Full output queues give up one beat at a time. Each beat moves the full
    // queue's head on by one slot, so 30 steps make every slot the head once.
    pix_stall = 150;
    pix_step = 32;
    for (int i = 0; i < 14; i++)
      push_span(new_span(i % 6, 512, 8, 3, 4));
    wait_cycles(150 + 30 * 32);
    pix_step = 0;
    wait_idle();
  endtask

  // Descriptor commits of the loaded rows while their spans and table loads run
  task automatic test_desc();
    int commits;
    int eye;
    int descriptor;

    pix_ready_percent = 80;
    power_on_reset(40, 10);
    push_window();
    for (int e = 0; e < 2; e++)
      for (int row = 0; row < 2; row++)
        write_random_row(e, row);
    wait_fills();

    traffic_rows0 = '{0, 1};
    traffic_rows1 = '{0, 1};
    traffic_max_beats = 5;
    traffic_on = 1;
    fork
      span_traffic();
    join_none

    commits = 0;
    while (commits < 40) begin
      // commit to a row the newest spans use, so loads and old jobs meet it
      if (span_queue.size() != 0) begin
        eye = $urandom_range(0, 1);
        descriptor = 8 * span_queue[$].grid_row[eye] + $urandom_range(0, 7);
      end else begin
        eye = $urandom_range(0, 1);
        descriptor = $urandom_range(0, 15);
      end
      case ($urandom_range(0, 5))
        0: reg_write_word(desc_address(eye, descriptor, 1), {$urandom, $urandom});
        1: begin
          reg_write_word(desc_address(eye, descriptor, 0), desc_word0($urandom_range(0, 60) * 8, $urandom_range(0, 64) * 8,
                                                                      $urandom_range(0, 20), $urandom_range(0, 6),
                                                                      $urandom_range(0, 6), $urandom));
          reg_write_word(desc_address(eye, descriptor ^ 1, 0), desc_word0($urandom, $urandom, $urandom, $urandom,
                                                                          $urandom, $urandom));
          reg_write_word(desc_address(eye, descriptor, 1), desc_word1($urandom, $urandom, $urandom, $urandom));
        end
        default: begin
          reg_write_word(desc_address(eye, descriptor, 0), desc_word0($urandom_range(0, 60) * 8, $urandom_range(0, 64) * 8,
                                                                      $urandom_range(0, 20), $urandom_range(0, 6),
                                                                      $urandom_range(0, 6), $urandom));
          if ($urandom_range(0, 1) == 1)
            wait_cycles($urandom_range(1, 60));
          reg_write_word(desc_address(eye, descriptor, 1), desc_word1($urandom, $urandom, $urandom_range(0, 'h7ff),
                                                                      $urandom_range(0, 'h7ff)));
        end
      endcase
      commits++;
      if ($urandom_range(0, 3) == 0)
        pix_stall = $urandom_range(20, 150);
      if ($urandom_range(0, 4) == 0)
        reg_read_check(desc_address(eye, descriptor, $urandom_range(0, 1)));
    end
    traffic_on = 0;
    wait_idle();
  endtask

  // Fills just before a span are seen; fills after it to its words may or may not be
  task automatic test_fill_order();
    span_rec    s;
    int         blocks [$];
    int         slots [2][$];
    fill_beat_t beat;
    int         slot;

    pix_ready_percent = 70;
    fill_gap_percent = 20;
    power_on_reset(40, 10);
    push_window();
    write_random_row(0, 0);
    write_random_row(1, 0);
    wait_fills();

    for (int i = 0; i < 160; i++) begin
      s = new_span($urandom_range(0, 20), 8 * $urandom_range(0, 60), $urandom_range(1, 4), 0, 0);
      model.plan_reads(s, blocks);
      slots[0].delete();
      slots[1].delete();
      foreach (blocks[b]) begin
        slot = blocks[b] / 2097152;
        slots[slot / 128].push_back(slot % 128);
      end
      if (trace)
        $display("span %0d reads %0d blocks, %0d and %0d words", s.id, blocks.size(), slots[0].size(), slots[1].size());
      if (slots[0].size() == 0 || slots[1].size() == 0) begin
        push_span(s);
        continue;
      end

      // fills that the span must see
      repeat ($urandom_range(0, 2)) begin
        beat = '0;
        beat.address = {7'(slots[1][$urandom_range(0, slots[1].size() - 1)]), 7'(slots[0][$urandom_range(0, slots[0].size() - 1)])};
        beat.keep = 8'($urandom);
        for (int w = 0; w < 16; w++)
          beat.data[32*w +: 32] = $urandom;
        beat.after_span = -1;
        push_fill(beat);
      end
      s.after_fill = explicit_pushed;
      if ($urandom_range(0, 4) == 0 && s.after_fill > 0)
        s.after_fill--;
      push_span(s);

      // fills after the span to words it reads
      repeat ($urandom_range(0, 3)) begin
        beat = '0;
        beat.address = {7'(slots[1][$urandom_range(0, slots[1].size() - 1)]), 7'(slots[0][$urandom_range(0, slots[0].size() - 1)])};
        beat.keep = 8'($urandom);
        for (int w = 0; w < 16; w++)
          beat.data[32*w +: 32] = $urandom;
        beat.after_span = s.id;
        push_fill(beat);
      end
      wait_room(3);
    end
    wait_idle();
  endtask

  // BIST in mid-traffic, traffic again over rewritten tables and window, then BIST with nothing in flight
  task automatic test_bist(bit stuck);
    string     macro;
    int        stuck_bit;
    int        tile;
    int        bank;
    bit [35:0] expected_fails;
    real       stuck_until;

    expected_fails = '0;
    if (stuck) begin
      if (!$value$plusargs("stuck_macro=%s", macro) || !$value$plusargs("stuck_bit=%d", stuck_bit))
        fail("bench: bist_stuck needs +stuck_macro and +stuck_bit");
      tile = -1;
      bank = -1;
      for (int i = 0; i + 1 < macro.len(); i++) begin
        if (macro[i] == "t" && tile < 0 && macro[i + 1] >= "0" && macro[i + 1] <= "9")
          tile = int'(macro[i + 1]) - int'("0");
        if (macro[i] == "b" && tile >= 0 && bank < 0 && macro[i + 1] >= "0" && macro[i + 1] <= "9")
          bank = int'(macro[i + 1]) - int'("0");
      end
      if (tile < 0 || bank < 0)
        fail($sformatf("bench: cannot read tile and bank from %s", macro));
      expected_fails[2 + 4 * tile + bank] = 1;
      word_mask[stuck_bit] = 0;
    end

    pix_ready_percent = 85;
    power_on_reset(40, 10);
    push_window();
    write_random_row(0, 0);
    write_random_row(1, 0);
    wait_fills();

    background = BACKGROUND_REFILL;
    traffic_rows0 = '{0};
    traffic_rows1 = '{0};
    traffic_on = 1;
    fork
      span_traffic();
    join_none
    wait_cycles(stuck ? 100 : 300);

    run_bist(expected_fails);
    if (stuck) begin
      traffic_on = 0;
      background = BACKGROUND_NONE;
      wait_idle();

      // a fault that has cleared leaves no fail bit at the next BIST
      if ($value$plusargs("stuck_until_ns=%f", stuck_until)) begin
        if ($realtime >= stuck_until)
          fail($sformatf("bench: the first BIST ended at %.3f ns, after +stuck_until_ns", $realtime));
        #(stuck_until - $realtime);
        run_bist('0, {28'h0, expected_fails[35:2], 2'b10}, 1);
      end
      return;
    end

    // tables and window are undefined after BIST
    write_random_row(0, 0);
    write_random_row(1, 0);
    push_window();
    traffic_blank_only = 0;
    wait_cycles(400);
    traffic_on = 0;
    background = BACKGROUND_NONE;
    wait_idle();

    // a second BIST with nothing in flight has an exact length
    wait_cycles(20);
    run_bist('0, 64'h2, 1);
  endtask

  // Core reset in mid-traffic and mid register access
  task automatic test_reset_core();
    bit [63:0] old0, old1, new0, new1, got0, got1;
    bit [63:0] status;

    pix_ready_percent = 80;
    power_on_reset(40, 10);
    push_window();
    write_random_row(0, 0);
    write_random_row(1, 0);
    write_random_row(0, 7);
    wait_fills();

    background = BACKGROUND_REFILL;
    traffic_rows0 = '{0};
    traffic_rows1 = '{0};
    traffic_on = 1;
    fork
      span_traffic();
    join_none

    // cut a commit at different points of its transfer
    for (int i = 0; i < 3; i++) begin
      wait_cycles(250);
      cut_commit(0, 56 + i, i, 0.31 + 0.2 * i, 0, old0, old1, new0, new1, got0, got1);
      if (got1 !== new1 || (got0 !== old0 && got0 !== new0))
        fail($sformatf("descriptor after a core reset in its commit: %h %h, expected %h or %h, and %h",
                       got0, got1, old0, new0, new1));
      reg_read_word(BIST_STAT, status);
      if (status !== 64'h0)
        fail($sformatf("BIST_STAT %h after core reset", status));
    end

    // register access offered during a core reset, then one in the first cycle after it
    wait_cycles(250);
    fork
      begin
        #0.37;
        core_reset_pulse(32, 1);
      end
      begin
        #5.0;
        reg_read_check(desc_address(0, 2, 1));
      end
    join
    reg_read_check(desc_address(1, 5, 0));
    wait_cycles(200);
    #0.61;
    core_reset_pulse(32, 1);
    reg_read_check(desc_address(0, 4, 0));
    wait_cycles(300);
    traffic_on = 0;
    background = BACKGROUND_NONE;
    wait_idle();
  endtask

  // Register reset in each cycle of a register transfer, with core traffic running
  task automatic test_reset_reg();
    bit [63:0] old0, old1, new0, new1, got0, got1;
    bit [63:0] rdata;
    bit        completed;

    pix_ready_percent = 80;
    power_on_reset(40, 10);
    push_window();
    write_random_row(0, 0);
    write_random_row(1, 0);
    write_random_row(1, 7);
    wait_fills();

    background = BACKGROUND_REFILL;
    traffic_rows0 = '{0};
    traffic_rows1 = '{0};
    traffic_on = 1;
    fork
      span_traffic();
    join_none

    for (int offset = 0; offset < 12; offset++) begin
      cut_commit(1, 56 + offset % 8, offset, 0.13 + 0.07 * offset, 1, old0, old1, new0, new1, got0, got1);
      if (!((got0 === old0 && got1 === old1) || (got0 === new0 && got1 === new1)))
        fail($sformatf("descriptor after a register reset in its commit: %h %h, expected %h %h or %h %h",
                       got0, got1, old0, old1, new0, new1));
      if (got1 === old1) begin
        model.staged_valid = 1;
        model.staged_address = 8'(desc_address(1, 56 + offset % 8, 0));
        model.staged_word = new0;
      end
    end

    // reads cut the same way
    for (int offset = 0; offset < 12; offset += 2) begin
      fork
        reg_access(0, desc_address(0, offset, offset % 2), '0, rdata, completed);
        begin
          @(posedge reg_clk);
          repeat (offset) @(posedge reg_clk);
          #(0.29 * reg_period);
          reg_reset_pulse(8);
        end
      join
      reg_read_check(desc_address(0, offset + 1, 1));
    end
    traffic_on = 0;
    background = BACKGROUND_NONE;
    wait_idle();
  endtask

  // Both resets from the start state and in mid-traffic, each reset in each cycle of a transfer
  task automatic test_reset_both();
    bit [63:0] old0, old1, new0, new1, got0, got1;
    bit [63:0] status;

    pix_ready_percent = 85;

    // offers during the power-on reset and in the first cycle after it
    on_core_reset(1);
    power_on_reset(32, 8);
    reg_read_word(BIST_STAT, status);
    if (status !== 64'h0)
      fail($sformatf("BIST_STAT %h after reset", status));
    write_random_row(0, 0);
    write_random_row(1, 0);
    write_random_row(0, 7);
    wait_fills();

    background = BACKGROUND_REFILL;
    traffic_rows0 = '{0};
    traffic_rows1 = '{0};
    traffic_on = 1;
    fork
      span_traffic();
    join_none
    wait_cycles(250);
    cut_commit(0, 60, 2, 0.44, 2, old0, old1, new0, new1, got0, got1);
    if ((got0 !== old0 && got0 !== new0) || (got1 !== old1 && got1 !== new1))
      fail($sformatf("descriptor after both resets in its commit: %h %h", got0, got1));
    wait_cycles(200);
    traffic_on = 0;
    wait_idle();
    background = BACKGROUND_NONE;

    // core reset alone, then both, at each register cycle of a commit
    for (int offset = 0; offset < 12; offset++) begin
      cut_commit(0, 56 + offset % 8, offset, 0.21 + 0.06 * offset, 0, old0, old1, new0, new1, got0, got1);
      if (got1 !== new1 || (got0 !== old0 && got0 !== new0))
        fail($sformatf("descriptor after a core reset in its commit: %h %h, expected %h or %h, and %h",
                       got0, got1, old0, new0, new1));
    end
    for (int offset = 0; offset < 12; offset += 2) begin
      cut_commit(0, 56 + offset % 8, offset, 0.67 - 0.04 * offset, 2, old0, old1, new0, new1, got0, got1);
      if ((got0 !== old0 && got0 !== new0) || (got1 !== old1 && got1 !== new1))
        fail($sformatf("descriptor after both resets in its commit: %h %h", got0, got1));
    end

    // traffic again after the refill
    wait_fills();
    background = BACKGROUND_REFILL;
    traffic_on = 1;
    fork
      span_traffic();
    join_none
    wait_cycles(300);
    traffic_on = 0;
    background = BACKGROUND_NONE;
    wait_idle();
  endtask

  // Register map, staging and read-back
  task automatic test_regs();
    bit [63:0] staged;
    bit [63:0] word0 [8];
    bit [63:0] word1 [8];
    int        beats_before;

    power_on_reset(40, 10);
    push_window();

    // control and reserved addresses
    reg_read_check(BIST_STAT);
    reg_read_check(BIST_CTRL);
    reg_read_check(9'h102);
    reg_read_check(9'h155);
    reg_read_check(9'h1ff);
    reg_write_word(9'h1a0, {$urandom, $urandom});
    reg_write_word(BIST_STAT, 64'h3);
    reg_write_word(BIST_CTRL, 64'hffff_fffe);
    reg_read_check(9'h1a0);
    reg_read_check(BIST_STAT);
    reg_read_check(BIST_CTRL);

    // full descriptors read back
    for (int e = 0; e < 2; e++)
      write_random_row(e, 0);
    for (int i = 0; i < 12; i++)
      reg_read_check(desc_address($urandom_range(0, 1), $urandom_range(0, 7), $urandom_range(0, 1)));

    // a staged word reads as the SRAM word until its odd word commits it
    staged = desc_word0(0, 512, 0, 0, 0, 3);
    reg_write_word(desc_address(0, 5, 0), staged);
    reg_read_check(desc_address(0, 5, 0));
    reg_read_check(desc_address(0, 5, 1));
    reg_write_word(9'h1c4, 64'h1234);
    reg_write_word(desc_address(0, 5, 1), desc_word1('h12345, 'h23456, 'h200, 'h300));
    reg_read_check(desc_address(0, 5, 0));
    reg_read_check(desc_address(0, 5, 1));

    // a lone odd write, and an even write replaced by a later one
    reg_write_word(desc_address(1, 6, 1), {$urandom, $urandom});
    reg_read_check(desc_address(1, 6, 0));
    reg_read_check(desc_address(1, 6, 1));
    reg_write_word(desc_address(1, 7, 0), desc_word0(8, 16, 0, 0, 0, 0));
    reg_write_word(desc_address(1, 7, 0), desc_word0(24, 48, 1, 2, 3, 4));
    reg_write_word(desc_address(1, 7, 1), {$urandom, $urandom});
    reg_read_check(desc_address(1, 7, 0));
    reg_read_check(desc_address(1, 7, 1));

    // a staged word of another descriptor or eye is not committed
    reg_write_word(desc_address(0, 2, 0), desc_word0(0, 8, 0, 0, 0, 0));
    reg_write_word(desc_address(0, 3, 0), desc_word0(8, 32, 0, 0, 0, 0));
    reg_write_word(desc_address(0, 2, 1), {$urandom, $urandom});
    reg_write_word(desc_address(0, 3, 1), {$urandom, $urandom});
    for (int d = 2; d < 4; d++) begin
      reg_read_check(desc_address(0, d, 0));
      reg_read_check(desc_address(0, d, 1));
    end
    reg_write_word(desc_address(1, 4, 0), desc_word0(16, 64, 0, 0, 0, 0));
    reg_write_word(desc_address(0, 4, 1), {$urandom, $urandom});
    reg_read_check(desc_address(0, 4, 0));
    reg_read_check(desc_address(1, 4, 0));
    reg_write_word(desc_address(1, 4, 1), {$urandom, $urandom});
    reg_read_check(desc_address(1, 4, 0));

    // spans see committed descriptors, never a staged word
    wait_fills();
    reg_write_word(desc_address(0, 1, 0), desc_word0(64, 448, 0, 0, 0, 9));
    for (int i = 0; i < 6; i++)
      push_span(new_span(i, 8 * $urandom_range(0, 50), 4, 0, 0));
    wait_idle();
    reg_write_word(desc_address(0, 1, 1), desc_word1('h00800, 'h00400, 'h400, 'h380));
    for (int i = 0; i < 6; i++)
      push_span(new_span(i, 8 * $urandom_range(0, 50), 4, 0, 0));
    wait_idle();
    reg_read_check(desc_address(0, 1, 0));

    // one region without bands over the static window in row 2 of each eye
    for (int e = 0; e < 2; e++) begin
      word0[0] = desc_word0(0, 512, 0, 0, 0, 0);
      word1[0] = desc_word1(0, 0, 'h400, 'h400);
      for (int c = 1; c < 8; c++) begin
        word0[c] = desc_word0(0, 0, 0, 0, 0, 0);
        word1[c] = desc_word1(0, 0, 'h400, 'h400);
      end
      write_row(e, 2, word0, word1);
    end

    // Staging and reads in mid-stream are not commits, so they must not start a
    // table load, which would show as a gap between beats.
    beats_before = beats_accepted;
    for (int i = 0; i < 40; i++)
      push_span(new_span(i % 8, 0, 16, 2, 2));
    fork
      check_stream(40, 640);
      begin
        while (beats_accepted == beats_before)
          @(core_tick);
        staged = desc_word0(8, 16, 0, 0, 0, 1);
        reg_write_word(desc_address(0, 21, 0), staged);
        reg_read_check(desc_address(0, 21, 1));
        reg_read_check(desc_address(0, 21, 0));
        reg_read_check(desc_address(0, 16, 0));
        reg_write_word(desc_address(1, 22, 0), staged);
        reg_read_check(desc_address(1, 22, 0));
        reg_read_check(desc_address(1, 22, 1));
        if (beats_accepted > beats_before + 560)
          fail("bench: register accesses outlasted the stream");
      end
    join
    wait_idle();

    // the staged word of eye 1 replaced that of eye 0
    reg_write_word(desc_address(1, 22, 1), desc_word1(0, 0, 'h400, 'h400));
    reg_write_word(desc_address(0, 21, 1), desc_word1(0, 0, 'h400, 'h400));
    for (int w = 0; w < 2; w++) begin
      reg_read_check(desc_address(0, 21, w));
      reg_read_check(desc_address(1, 22, w));
    end
  endtask

  // RUN

  initial begin
    model = new();
    planner = new(model);
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("period_ns=%f", core_period));

    // first reg_clk rising edge of each run, +reg_start_ps to choose another
    case (test_name)
      "workload":     reg_start_ps = 1375;
      "virus":        reg_start_ps = 615;
      "bands":        reg_start_ps = 2235;
      "backpressure": reg_start_ps = 3115;
      "desc":         reg_start_ps = 1795;
      "fill_order":   reg_start_ps = 935;
      "bist":         reg_start_ps = 2575;
      "bist_stuck":   reg_start_ps = 3415;
      "reset_core":   reg_start_ps = 1135;
      "reset_reg":    reg_start_ps = 2895;
      "reset_both":   reg_start_ps = 375;
      default:        reg_start_ps = 3675;
    endcase
    void'($value$plusargs("reg_start_ps=%d", reg_start_ps));
    core_half_ps = longint'(core_period * 500.0);
    reg_period = reg_period_ps / 1000.0;
    check_clock_edges();
    set_reg_latency_range();

    fork
      forever #(core_half_ps / 1000.0) core_clk = ~core_clk;
      begin
        #(reg_start_ps / 1000.0);
        forever begin
          reg_clk = 1;
          #(reg_high_ps / 1000.0);
          reg_clk = 0;
          #((reg_period_ps - reg_high_ps) / 1000.0);
        end
      end
    join_none

    case (test_name)
      "workload":     test_workload();
      "virus":        test_virus();
      "bands":        test_bands();
      "backpressure": test_backpressure();
      "desc":         test_desc();
      "fill_order":   test_fill_order();
      "bist":         test_bist(0);
      "bist_stuck":   test_bist(1);
      "reset_core":   test_reset_core();
      "reset_reg":    test_reset_reg();
      "reset_both":   test_reset_both();
      "regs":         test_regs();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing may follow the last beat
    wait_cycles(40);
    if (model.spans.size() != 0)
      fail("spans outstanding at the end");
    if (reg_accesses_timed == 0)
      fail("bench: no register access was timed");
    if (!failed) begin
      $display("spans %0d, beats %0d, fills %0d, core cycles %0d, span port stalled %0d", spans_accepted, beats_accepted,
               fills_accepted, cycle, span_stalls);
      $display("spans with several tables %0d, of them on a later table %0d, pixels of late words %0d",
               model.multi_table_spans, model.later_table_spans, model.late_word_pixels);
      $display("register accesses %0d, reg_req to reg_ack %0d to %0d reg_clk cycles (range %0d to %0d), to its fall %0d to %0d",
               reg_accesses_timed, reg_latency_seen[0], reg_latency_seen[1], reg_latency_min, reg_latency_max,
               reg_access_seen[0], reg_access_seen[1]);
      $display("register accesses right after a register reset %0d, with a reset during them %0d", reg_accesses_late,
               reg_accesses_reset);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
