// =====================================================================
// tfo_ingress_reset_tb.sv
// Directed ingress reset cases of the top level
// =====================================================================

module tfo_ingress_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===================================================================
  // Limits and sizes
  // ===================================================================

  localparam int  SCAN_CHAINS       = 28;
  localparam int  RESET_CLK_CYCLES  = 64;
  localparam int  RESET_ACLK_CYCLES = 8;
  localparam int  READY_DROP_EDGES  = 3;
  localparam int  READY_RETURN_ACLK = 16;
  localparam int  WINDOW_WORDS      = 1539;
  localparam int  PAYLOAD_WORDS     = 1536;
  localparam int  REFERENCE_WORDS   = 64;
  localparam int  USERS             = 4;
  localparam int  RESULT_WORDS      = 5;
  localparam int  ESTIMATE_CYCLES   = 120000;
  localparam int  TAIL_CYCLES       = 5000;
  localparam int  FAIL_LIMIT        = 20;
  localparam real SKEW_NS           = 1.0;
  localparam real SAMPLE_LEAD_NS    = 0.1;

  localparam int  STORE_WORDS = 16384;
  localparam int  PACKETS     = 20;
  localparam int  RECEIVED    = 16;
  localparam int  DUE         = 8;

  localparam logic [7:0] ESTIMATE_TYPE = 8'hE5;

  // Refused edges between the hold of a window header and the reset
  localparam int HOLD_POINTS = 3;
  localparam int HOLD_EDGES [0:HOLD_POINTS-1] = '{8, 40, 300};

  // ===================================================================
  // Design
  // ===================================================================

  logic                   s_axis_aclk;
  logic                   s_axis_aresetn;
  logic [31:0]            s_axis_tdata;
  logic                   s_axis_tvalid;
  logic                   s_axis_tready;
  logic                   s_axis_tlast;
  logic                   clk;
  logic                   rst_n;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   mbist_en;
  logic                   mbist_start;
  logic                   mbist_done;
  logic [4:0]             mbist_fail;
  logic [63:0]            m_axis_tdata;
  logic                   m_axis_tvalid;
  logic                   m_axis_tready;
  logic                   m_axis_tlast;

  tfo_top dut (
    .s_axis_aclk    (s_axis_aclk),
    .s_axis_aresetn (s_axis_aresetn),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_en       (mbist_en),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast)
  );

  // ===================================================================
  // Run settings
  // ===================================================================

  string       test_name;
  real         period_ns;
  real         aclk_ns;
  real         aclk_phase_ns;
  logic [31:0] random_state;
  bit          clocks_on = 0;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // ===================================================================
  // Cases and failures
  // ===================================================================

  string case_name;
  string case_summary;
  int    case_errors;
  int    case_limit;
  int    case_cycles;
  int    cases_run;
  int    cases_failed;
  int    cycle;

  always @(posedge clk) begin
    cycle++;
    case_cycles++;
  end

  task automatic error(input string message);
    case_errors++;
    if (case_errors <= FAIL_LIMIT) begin
      $display("ERROR %s, clk cycle %0d, %t: %s", case_name, cycle, $realtime, message);
    end
  endtask

  task automatic note(input string message);
    $display("%s, clk cycle %0d, %t: %s", case_name, cycle, $realtime, message);
  endtask

  task automatic close_case();
    cases_run++;
    if (case_errors == 0) begin
      $display("CASE %s PASS: %s", case_name, case_summary);
    end else begin
      cases_failed++;
      $display("CASE %s FAIL: %0d checks failed", case_name, case_errors);
    end
  endtask

  task automatic close_run();
    if (cases_run > 0 && cases_failed == 0) begin
      $display("INGRESS RESET PASS: %0d of %0d cases", cases_run, cases_run);
    end else begin
      $display("INGRESS RESET FAIL: %0d of %0d cases failed", cases_failed, cases_run);
    end
    $finish;
  endtask

  initial begin
    wait (clocks_on);
    forever begin
      @(posedge clk);
      if (case_limit > 0 && case_cycles > case_limit) begin
        error($sformatf("watchdog: still running after %0d clk cycles", case_limit));
        close_case();
        close_run();
      end
    end
  end

  // ===================================================================
  // Packets
  // ===================================================================

  logic [32:0]  store [0:STORE_WORDS-1];
  int           store_used;
  int           packet_base   [0:PACKETS-1];
  int           packet_length [0:PACKETS-1];
  logic [1:0]   packet_user   [0:PACKETS-1];
  string        packet_name   [0:PACKETS-1];
  int           packets_made;
  logic [127:0] reference_value [0:USERS-1][0:REFERENCE_WORDS-1];

  task automatic open_packet(input string name, input logic [1:0] user, output int id);
    id = packets_made;
    packets_made++;
    packet_base[id]   = store_used;
    packet_length[id] = 0;
    packet_user[id]   = user;
    packet_name[id]   = name;
  endtask

  task automatic add_word(input int id, input logic [31:0] data, input bit last);
    store[store_used] = {last, data};
    store_used++;
    packet_length[id]++;
  endtask

  // Reference load of count words from word first, each word as four
  // payload words, bits 31 to 0 first
  task automatic make_reference(input string name, input logic [1:0] user, input int first, input int count,
                                input logic [127:0] value [0:REFERENCE_WORDS-1], output int id);
    open_packet(name, user, id);
    add_word(id, {4'h1, user, 4'h0, 6'(first), 2'b00, 6'(count - 1), 8'h00}, 1'b0);
    for (int word = 0; word < count; word++) begin
      for (int part = 0; part < 4; part++) begin
        add_word(id, value[word][32 * part +: 32], word == count - 1 && part == 3);
      end
    end
  endtask

  // Window of random full-scale samples, without a surface dump
  task automatic make_window(input string name, input logic [1:0] user, input int coarse, input int fine,
                             input logic [1:0] coarse_step, input logic [10:0] tau_base,
                             input logic [15:0] f_base, input logic [15:0] f_step,
                             input logic [15:0] f_step_fine, output int id);
    open_packet(name, user, id);
    add_word(id, {4'h2, user, 3'(coarse - 1), 2'(fine), coarse_step, 2'b00, 1'b0, 5'b0, tau_base}, 1'b0);
    add_word(id, {f_base, f_step}, 1'b0);
    add_word(id, {16'h0, f_step_fine}, 1'b0);
    for (int word = 0; word < PAYLOAD_WORDS; word++) begin
      add_word(id, next_random(), word == PAYLOAD_WORDS - 1);
    end
  endtask

  // The first words of a packet, up to last_word, as a packet of their
  // own with tlast on the last of them
  task automatic make_cut(input string name, input int source, input int last_word, output int id);
    open_packet(name, packet_user[source], id);
    for (int word = 0; word <= last_word; word++) begin
      add_word(id, store[packet_base[source] + word][31:0], word == last_word);
    end
  endtask

  // Packet first whole, then the header word of packet second, offered
  // back to back
  task automatic make_pair(input string name, input int first, input int second, output int id);
    open_packet(name, packet_user[first], id);
    for (int word = 0; word < packet_length[first]; word++) begin
      add_word(id, store[packet_base[first] + word][31:0], store[packet_base[first] + word][32]);
    end
    add_word(id, store[packet_base[second]][31:0], 1'b0);
  endtask

  int reference_load [0:USERS-1];
  int window_a;
  int window_b;
  int window_c;
  int window_d;
  int window_e;
  int two_word_load;
  int word_one_restore;
  int window_c_cut [1:2];
  int window_d_cut;
  int header_alone;
  int header_pair;
  int last_word_pair;

  task automatic make_packets();
    logic [127:0] value [0:REFERENCE_WORDS-1];

    // Full references of every user
    for (int user = 0; user < USERS; user++) begin
      for (int word = 0; word < REFERENCE_WORDS; word++) begin
        reference_value[user][word] = {next_random(), next_random(), next_random(), next_random()};
        value[word] = reference_value[user][word];
      end
      make_reference($sformatf("reference %0d", user), 2'(user), 0, REFERENCE_WORDS, value,
                     reference_load[user]);
    end

    // Windows A to D of the held header case, and E, cut at its end
    make_window("A", 2'd0, 8, 2, 2'd1, 11'd100, -16'sd512, 16'sd64, 16'sd16, window_a);
    make_window("B", 2'd1, 8, 0, 2'd0, 11'd40, 16'sd256, -16'sd40, 16'sd0, window_b);
    make_window("C", 2'd2, 1, 0, 2'd0, 11'd3, -16'sd160, 16'sd40, 16'sd0, window_c);
    make_window("D", 2'd3, 1, 0, 2'd1, 11'd20, 16'sd1000, 16'sd96, 16'sd0, window_d);
    make_window("E", 2'd1, 1, 0, 2'd0, 11'd0, -16'sd300, 16'sd50, 16'sd0, window_e);

    // User 1, words 0 and 1 replaced, and word 1 put back
    for (int word = 0; word < 2; word++) begin
      value[word] = {next_random(), next_random(), next_random(), next_random()};
    end
    make_reference("two-word load", 2'd1, 0, 2, value, two_word_load);
    value[0] = reference_value[1][1];
    make_reference("word 1 restore", 2'd1, 1, 1, value, word_one_restore);

    // Header words of C and D alone, ended by tlast
    make_cut("C to word 1", window_c, 1, window_c_cut[1]);
    make_cut("C to word 2", window_c, 2, window_c_cut[2]);
    make_cut("D to word 1", window_d, 1, window_d_cut);

    // Offers of two packet starts, and of a last word and a start
    make_cut("C's header alone", window_c, 0, header_alone);
    make_pair("C's header alone, then E's header", header_alone, window_e, header_pair);
    make_pair("E, then C's header", window_e, window_c, last_word_pair);
  endtask

  // ===================================================================
  // Clocks
  // ===================================================================

  real aclk_rise_ns;

  initial begin
    wait (clocks_on);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (clocks_on);
    #(aclk_phase_ns);
    forever begin
      s_axis_aclk  = 1'b1;
      aclk_rise_ns = $realtime;
      #(aclk_ns / 2.0);
      s_axis_aclk  = 1'b0;
      #(aclk_ns / 2.0);
    end
  end

  // ===================================================================
  // Resets
  // ===================================================================

  int received_count;
  int word_index;
  int estimates_at_fall;
  int ready_low_edges;

  // Both resets at their minimum length, as at power-up, so that seq and
  // dropped start again from 0. References are kept.
  task automatic reset_both();
    rst_n          = 1'b0;
    s_axis_aresetn = 1'b0;
    s_axis_tvalid  = 1'b0;
    s_axis_tlast   = 1'b0;
    fork
      repeat (RESET_CLK_CYCLES) @(posedge clk);
      repeat (RESET_ACLK_CYCLES) @(posedge s_axis_aclk);
    join
    @(negedge s_axis_aclk);
    received_count = 0;
    word_index     = 0;
    rst_n          = 1'b1;
    s_axis_aresetn = 1'b1;
  endtask

  // Ingress reset alone, released in the low half of s_axis_aclk once 8
  // of its edges and 64 clk edges have seen it
  task automatic ingress_reset();
    s_axis_aresetn    = 1'b0;
    estimates_at_fall = received_count;
    ready_low_edges   = -1;
    fork
      repeat (RESET_CLK_CYCLES) @(posedge clk);
      repeat (RESET_ACLK_CYCLES) @(posedge s_axis_aclk);
    join
    if (s_axis_aclk === 1'b1) begin
      @(negedge s_axis_aclk);
    end
    s_axis_aresetn = 1'b1;
  endtask

  // ===================================================================
  // Ingress source
  // ===================================================================

  bit fallen;
  int words_before_fall;
  int words_after_fall;
  bit ready_sampled;

  // A transfer is judged just before the edge, where tready is steady,
  // and inputs change a little after it
  task automatic ingress_step(output bit taken);
    #(aclk_rise_ns + aclk_ns - SAMPLE_LEAD_NS - $realtime);
    ready_sampled = s_axis_tready === 1'b1;
    taken         = s_axis_tvalid === 1'b1 && ready_sampled;
    @(posedge s_axis_aclk);
    #(SKEW_NS);
  endtask

  // Offer one packet at the full rate. The ingress reset falls in the
  // middle of a cycle, either as word cut_word is first offered or once
  // hold_edges edges in a row have refused a word. Like a source with a
  // synchronous reset, the source keeps tvalid high for keep_edges more
  // edges, goes on with the words that are taken, and then stops.
  task automatic send_packet(input int id, input int cut_word, input int hold_edges, input int keep_edges);
    int index;
    int refused;
    int kept;
    bit taken;
    index             = 0;
    refused           = 0;
    kept              = 0;
    fallen            = 0;
    words_before_fall = 0;
    words_after_fall  = 0;
    while (index < packet_length[id]) begin
      s_axis_tvalid = 1'b1;
      {s_axis_tlast, s_axis_tdata} = store[packet_base[id] + index];
      if (!fallen && (index == cut_word || (hold_edges >= 0 && refused == hold_edges))) begin
        #(aclk_ns / 2.0 - SKEW_NS);
        fork
          ingress_reset();
        join_none
        fallen            = 1;
        words_before_fall = index;
      end
      ingress_step(taken);
      if (taken) begin
        index++;
        refused = 0;
        if (fallen) begin
          words_after_fall++;
        end
      end else begin
        refused++;
      end
      if (fallen) begin
        kept++;
        if (kept >= keep_edges) begin
          break;
        end
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    if (fallen) begin
      wait (s_axis_aresetn === 1'b1);
      note($sformatf({"packet %s: %0d of %0d words taken before s_axis_aresetn fell and %0d after, ",
                      "s_axis_tready low after %0d edges that saw the reset"},
                     packet_name[id], words_before_fall, packet_length[id], words_after_fall, ready_low_edges));
    end
  endtask

  // Idle line until tready has been high for the given number of edges
  task automatic idle_ready(input int edges);
    int ready_edges;
    bit taken;
    ready_edges   = 0;
    s_axis_tvalid = 1'b0;
    @(posedge s_axis_aclk);
    #(SKEW_NS);
    while (ready_edges < edges) begin
      ingress_step(taken);
      ready_edges = ready_sampled ? ready_edges + 1 : 0;
    end
  endtask

  task automatic send(input int id);
    send_packet(id, -1, -1, 0);
  endtask

  task automatic load_references();
    for (int user = 0; user < USERS; user++) begin
      send(reference_load[user]);
    end
  endtask

  // ===================================================================
  // Ingress checks
  // ===================================================================

  int low_edges;
  bit ready_fault_shown;
  bit returning;
  int return_edges;
  bit reset_seen;

  always @(posedge s_axis_aclk) begin
    if (s_axis_aresetn === 1'b0) begin
      low_edges++;
    end else begin
      low_edges = 0;
    end
  end

  // Ready falls at most 3 edges after the first edge that sees the
  // ingress reset, and returns within 16 cycles after every reset
  initial begin
    wait (clocks_on);
    forever begin
      @(posedge s_axis_aclk);
      #(aclk_ns - SAMPLE_LEAD_NS);
      if (s_axis_aresetn === 1'b0 && rst_n === 1'b1) begin
        if (s_axis_tready === 1'b0 && ready_low_edges < 0) begin
          ready_low_edges = low_edges;
        end
        if (s_axis_tready !== 1'b0 && low_edges > READY_DROP_EDGES && !ready_fault_shown) begin
          error($sformatf("s_axis_tready %b after %0d s_axis_aclk edges that saw s_axis_aresetn low",
                          s_axis_tready, low_edges));
          ready_fault_shown = 1;
        end
      end else begin
        ready_fault_shown = 0;
      end

      if (s_axis_aresetn !== 1'b1 || rst_n !== 1'b1) begin
        returning    = 1;
        return_edges = 0;
        reset_seen   = 1;
      end else if (returning) begin
        return_edges++;
        if (s_axis_tready === 1'b1) begin
          returning = 0;
        end else if (return_edges > READY_RETURN_ACLK + 1) begin
          error($sformatf("s_axis_tready still low %0d s_axis_aclk cycles after a reset", return_edges - 1));
          returning = 0;
        end
      end
      if (reset_seen && s_axis_aresetn === 1'b1 && rst_n === 1'b1 && $isunknown(s_axis_tready)) begin
        error("s_axis_tready unknown");
      end
    end
  end

  // ===================================================================
  // Result sink
  // ===================================================================

  logic [63:0] received [0:RECEIVED-1][0:RESULT_WORDS-1];

  // Only estimates are due, since no window asks for a dump
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      word_index = 0;
    end else if (reset_seen && $isunknown(m_axis_tvalid)) begin
      error("m_axis_tvalid unknown");
    end else if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if ($isunknown({m_axis_tlast, m_axis_tdata})) begin
        error($sformatf("m_axis word %0d unknown: %h last %b", word_index, m_axis_tdata, m_axis_tlast));
      end
      if (word_index == 0 && m_axis_tdata[63:56] !== ESTIMATE_TYPE) begin
        error($sformatf("result packet of type %h, only estimates are due", m_axis_tdata[63:56]));
      end
      if (m_axis_tlast !== (word_index == RESULT_WORDS - 1)) begin
        error($sformatf("m_axis_tlast %b on word %0d of an estimate", m_axis_tlast, word_index));
      end
      if (received_count < RECEIVED) begin
        received[received_count][word_index] = m_axis_tdata;
      end
      if (word_index == RESULT_WORDS - 1 || m_axis_tlast === 1'b1) begin
        if (received_count < RECEIVED) begin
          note($sformatf("estimate seq %0d user %0d, %0d coarse and %0d fine passes, dropped %0d",
                         received[received_count][0][55:48], received[received_count][0][47:46],
                         received[received_count][0][45:42], received[received_count][0][41:40],
                         received[received_count][0][39:32]));
        end
        received_count++;
        word_index = 0;
      end else begin
        word_index++;
      end
    end
  end

  // ===================================================================
  // Estimate checks
  // ===================================================================

  logic [63:0] golden       [0:PACKETS-1][0:RESULT_WORDS-2];
  bit          golden_known [0:PACKETS-1];
  int          due_window   [0:DUE-1];
  bit          due_compare  [0:DUE-1];
  int          due_count;

  // Estimate fields that depend only on the window and the reference:
  // all but seq, dropped and the timing figures
  function automatic logic [63:0] value_mask(input int index);
    case (index)
      0:       return 64'hFF00_FF00_FFFF_FFFF;
      1:       return 64'hFFFF_FFFF_FFFF_FFFF;
      2:       return 64'hFFFF_FFFF_0000_0000;
      3:       return 64'h0000_0000_FFFF_FFFF;
      default: return 64'h0;
    endcase
  endfunction

  function automatic bit same_values(input int position, input int window);
    for (int index = 0; index < RESULT_WORDS - 1; index++) begin
      if (((received[position][index] ^ golden[window][index]) & value_mask(index)) !== 64'h0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit same_estimates(input int first, input int second);
    for (int index = 0; index < RESULT_WORDS - 1; index++) begin
      if (((received[first][index] ^ received[second][index]) & value_mask(index)) !== 64'h0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic keep_golden(input int position, input int window);
    for (int index = 0; index < RESULT_WORDS - 1; index++) begin
      golden[window][index] = received[position][index];
    end
    golden_known[window] = 1;
  endtask

  task automatic due(input int window);
    due_window[due_count]  = window;
    due_compare[due_count] = 1;
    due_count++;
  endtask

  // Due with its seq and user, but with values that no run gives
  task automatic due_unchecked(input int window);
    due(window);
    due_compare[due_count - 1] = 0;
  endtask

  task automatic wait_estimates(input int count);
    int cycles;
    cycles = 0;
    while (received_count < count) begin
      @(posedge clk);
      cycles++;
      if (cycles > ESTIMATE_CYCLES) begin
        error($sformatf("%0d of %0d estimates after %0d clk cycles", received_count, count, ESTIMATE_CYCLES));
        return;
      end
    end
  endtask

  function automatic string seen_list();
    string text;
    text = "";
    for (int position = 0; position < received_count && position < RECEIVED; position++) begin
      text = {text, $sformatf("%sseq %0d user %0d dropped %0d", (position == 0) ? "" : ", ",
                              received[position][0][55:48], received[position][0][47:46],
                              received[position][0][39:32])};
    end
    return (text == "") ? "none" : text;
  endfunction

  function automatic string due_list(input int dropped_total);
    string text;
    text = "";
    for (int position = 0; position < due_count; position++) begin
      text = {text, $sformatf("%sseq %0d user %0d (%s)", (position == 0) ? "" : ", ", position,
                              packet_user[due_window[position]], packet_name[due_window[position]])};
    end
    return $sformatf("%s, dropped %0d in all", text, dropped_total);
  endfunction

  // Every estimate since the last rst_n against the due windows, in
  // order: seq, user and values, and the dropped count over all of them.
  // A window with no golden values yet gives them.
  task automatic judge(input int dropped_total);
    int dropped_sum;
    int dropped;
    int window;
    bit wrong;
    bit placed [0:DUE-1];
    wait_estimates(due_count);
    repeat (TAIL_CYCLES) @(posedge clk);

    // Count, order, users and drops
    wrong       = received_count != due_count;
    dropped_sum = 0;
    for (int position = 0; position < due_count; position++) begin
      placed[position] = 0;
      if (position >= received_count) begin
        continue;
      end
      window  = due_window[position];
      dropped = int'(received[position][0][39:32]);
      dropped_sum += dropped;
      placed[position] = int'(received[position][0][55:48]) == position
                         && received[position][0][47:46] === packet_user[window];
      if (!placed[position] || dropped > dropped_total) begin
        wrong = 1;
      end
    end
    if (wrong || dropped_sum != dropped_total) begin
      error($sformatf("estimates due: %s; seen: %s", due_list(dropped_total), seen_list()));
    end

    // Values of each estimate that stands in its place
    for (int position = 0; position < due_count; position++) begin
      window = due_window[position];
      if (!placed[position] || !due_compare[position]) begin
        continue;
      end
      if (!golden_known[window]) begin
        keep_golden(position, window);
      end else if (!same_values(position, window)) begin
        for (int index = 0; index < RESULT_WORDS - 1; index++) begin
          error($sformatf("estimate %0d (window %s) word %0d: expected %h, seen %h, compared bits %h",
                          position, packet_name[window], index, golden[window][index],
                          received[position][index], value_mask(index)));
        end
      end
    end
  endtask

  task automatic start_phase();
    reset_both();
    due_count = 0;
  endtask

  task automatic forget_golden();
    for (int id = 0; id < PACKETS; id++) begin
      golden_known[id] = 0;
    end
  endtask

  // ===================================================================
  // Cases
  // ===================================================================

  // A runs, B waits in the other buffer and C's header is held with
  // tready low until the ingress reset cuts C. D follows the reset.
  task automatic case_held_header();
    string points;
    start_phase();
    load_references();
    send(window_a);
    send(window_b);
    send(window_d);
    due(window_a);
    due(window_b);
    due(window_d);
    judge(0);

    points = "";
    for (int point = 0; point < HOLD_POINTS; point++) begin
      note($sformatf("reset %0d s_axis_aclk cycles into the hold of C's header", HOLD_EDGES[point]));
      start_phase();
      send(window_a);
      send(window_b);
      send_packet(window_c, -1, HOLD_EDGES[point], 1);
      if (!fallen) begin
        error($sformatf("C's header was never held for %0d edges, so the case did not run", HOLD_EDGES[point]));
        continue;
      end
      if (estimates_at_fall != 0) begin
        error("A had ended before the reset, so C's header was not held for want of a buffer");
      end
      send(window_d);
      due(window_a);
      due(window_b);
      due(window_d);
      judge(1);
      points = {points, $sformatf("%s%0d cycles: %s", (point == 0) ? "" : "; ", HOLD_EDGES[point],
                                  seen_list())};
    end
    case_summary = points;
  endtask

  // A window of user 1 with its last words offered as the reset falls,
  // then a window of user 2
  task automatic case_last_words(input int words);
    int taken;
    start_phase();
    load_references();
    send(window_c);
    due(window_c);
    judge(0);

    start_phase();
    send_packet(window_e, WINDOW_WORDS - words, -1, words);
    if (!fallen) begin
      error("the reset did not fall within window E");
    end
    taken = words_after_fall;
    send(window_c);
    due(window_c);
    judge(1);
    case_summary = $sformatf("%0d of the last %0d words taken after the fall, tready low after %0d edges; %s",
                             taken, words, ready_low_edges, seen_list());
  endtask

  // A two-word load of user 1 taken up to its last word as the reset
  // falls. Window E's estimate tells whether word 1 was written.
  task automatic case_reference_word();
    int taken;
    start_phase();
    load_references();

    // The same load whole, then with word 1 put back
    send(two_word_load);
    send(window_e);
    due_unchecked(window_e);
    send(word_one_restore);
    send(window_e);
    due(window_e);
    judge(0);
    if (received_count >= 2 && same_estimates(0, 1)) begin
      error("word 1 of user 1 does not change window E's estimate, so the case can't judge it");
    end

    send_packet(two_word_load, 8, -1, 1);
    if (!fallen) begin
      error("the reset did not fall within the load");
    end
    taken = words_after_fall;
    send(window_e);
    due(window_e);
    judge(1);
    if (received_count >= 3 && same_estimates(2, 0)) begin
      error("window E's estimate after the cut load equals the one with the whole load, so word 1 was written");
    end
    case_summary = $sformatf("%0d words taken after the fall, tready low after %0d edges; %s",
                             taken, ready_low_edges, seen_list());
  endtask

  // A window header offered on an idle line as the reset falls
  task automatic case_header_at_fall();
    int taken;
    start_phase();
    load_references();
    send(window_d);
    due(window_d);
    judge(0);

    start_phase();
    idle_ready(4);
    send_packet(window_c, 0, -1, 1);
    taken = words_after_fall;
    send(window_d);
    due(window_d);
    judge(taken);
    case_summary = $sformatf("header %0staken after the fall, tready low after %0d edges; %s",
                             (taken != 0) ? "" : "not ", ready_low_edges, seen_list());
  endtask

  // Golden values of A, B and C, sent whole without a reset
  task automatic queued_golden();
    start_phase();
    load_references();
    send(window_a);
    send(window_b);
    send(window_c);
    due(window_a);
    due(window_b);
    due(window_c);
    judge(0);
  endtask

  // The reset must fall while the FIFO refuses packet id, with its header
  // taken and A still running, or the case proves nothing
  task automatic check_queued(input int id, input int hold_edges, output bit ran);
    ran = 0;
    if (!fallen) begin
      error($sformatf("%s was never refused for %0d edges in a row, so no header was held",
                      packet_name[id], hold_edges));
    end else if (words_before_fall == 0) begin
      error($sformatf("tready fell before %s's header was taken", packet_name[id]));
    end else if (estimates_at_fall != 0) begin
      error("A had ended before the reset, so C's header was not held for want of a buffer");
    end else begin
      ran = 1;
    end
  endtask

  // A runs and B waits in the other buffer. C's header words, ended early
  // by tlast, are held for want of a buffer, and D's first words queue
  // behind them until tready falls. The reset cuts D, and C is then sent
  // whole. The cut C and D each count as dropped.
  task automatic case_queued_header();
    string points;
    int    taken;
    bit    ran;
    queued_golden();

    points = "";
    for (int last_word = 1; last_word <= 2; last_word++) begin
      for (int point = 0; point < HOLD_POINTS; point++) begin
        note($sformatf("C to word %0d, reset %0d s_axis_aclk cycles into the hold", last_word, HOLD_EDGES[point]));
        start_phase();
        send(window_a);
        send(window_b);
        send(window_c_cut[last_word]);
        send_packet(window_d, -1, HOLD_EDGES[point], 1);
        taken = words_before_fall;
        check_queued(window_d, HOLD_EDGES[point], ran);
        if (!ran) begin
          continue;
        end
        send(window_c);
        due(window_a);
        due(window_b);
        due(window_c);
        judge(2);
        points = {points, $sformatf("%sC to word %0d, %0d cycles, %0d words of D queued: %s",
                                    (points == "") ? "" : "; ", last_word, HOLD_EDGES[point], taken,
                                    seen_list())};
      end
    end
    case_summary = points;
  endtask

  // As queued_header with C to word 1, then D's header words ended after
  // word 1, then D whole, which the reset cuts. The check on D's taken
  // header fails the case if the FIFO can't queue all three packets
  // behind C's held header. All three count as dropped.
  task automatic case_queued_two_headers();
    string points;
    int    taken;
    bit    ran;
    queued_golden();

    points = "";
    for (int point = 0; point < HOLD_POINTS; point++) begin
      note($sformatf("reset %0d s_axis_aclk cycles into the hold", HOLD_EDGES[point]));
      start_phase();
      send(window_a);
      send(window_b);
      send(window_c_cut[1]);
      send(window_d_cut);
      send_packet(window_d, -1, HOLD_EDGES[point], 1);
      taken = words_before_fall;
      check_queued(window_d, HOLD_EDGES[point], ran);
      if (!ran) begin
        continue;
      end
      send(window_c);
      due(window_a);
      due(window_b);
      due(window_c);
      judge(3);
      points = {points, $sformatf("%s%0d cycles, %0d words of D queued: %s", (point == 0) ? "" : "; ",
                                  HOLD_EDGES[point], taken, seen_list())};
    end
    case_summary = points;
  endtask

  // The reset falls as word cut_word of the offer is first offered, so
  // that it and the next word are the two taken after the fall. A run in
  // which any other words were taken proves nothing and fails. D follows
  // the reset, and the packets of both words count as dropped.
  task automatic two_words_at_fall(input int offer, input int cut_word, output string summary);
    start_phase();
    idle_ready(4);
    send_packet(offer, cut_word, -1, 2);
    if (!fallen || words_before_fall != cut_word || words_after_fall != 2) begin
      error($sformatf("offer %s: %0d words taken before the fall and %0d after, where %0d and 2 are due",
                      packet_name[offer], words_before_fall, words_after_fall, cut_word));
      summary = "did not run";
      return;
    end
    send(window_d);
    due(window_d);
    judge(2);
    summary = $sformatf("tready low after %0d edges, %s", ready_low_edges, seen_list());
  endtask

  // Taken after the fall: C's header alone and E's header on a quiet
  // line, then E's last word and C's header
  task automatic case_two_starts_at_fall();
    string header_summary;
    string last_word_summary;
    start_phase();
    load_references();
    send(window_d);
    due(window_d);
    judge(0);

    note("C's header alone and E's header taken after the fall");
    two_words_at_fall(header_pair, 0, header_summary);
    note("E's last word and C's header taken after the fall");
    two_words_at_fall(last_word_pair, WINDOW_WORDS - 1, last_word_summary);
    case_summary = $sformatf("two headers: %s; last word and header: %s", header_summary, last_word_summary);
  endtask

  task automatic run_case(input string name);
    case_name    = name;
    case_summary = "";
    case_errors  = 0;
    case_cycles  = 0;
    forget_golden();
    case (name)
      "held_header":        case_limit = 600000;
      "queued_header":      case_limit = 900000;
      "queued_two_headers": case_limit = 600000;
      default:              case_limit = 250000;
    endcase
    note("start");
    case (name)
      "held_header":        case_held_header();
      "last_word":          case_last_words(1);
      "last_two_words":     case_last_words(2);
      "reference_word":     case_reference_word();
      "header_at_fall":     case_header_at_fall();
      "queued_header":      case_queued_header();
      "queued_two_headers": case_queued_two_headers();
      "two_starts_at_fall": case_two_starts_at_fall();
      default:              error({"unknown test ", name});
    endcase
    close_case();
  endtask

  // ===================================================================
  // Main sequence
  // ===================================================================

  initial begin
    string text;
    $timeformat(-9, 3, " ns", 0);

    // Settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    period_ns = 0.9434;
    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end
    aclk_ns = 8.138;
    if ($value$plusargs("aclk_ns=%s", text)) begin
      aclk_ns = text.atoreal();
    end
    aclk_phase_ns = 3.217;
    if ($value$plusargs("aclk_phase_ns=%s", text)) begin
      aclk_phase_ns = text.atoreal();
    end
    random_state = 32'h1F2E_3D4C;
    void'($value$plusargs("seed=%d", random_state));
    if (random_state == 0) begin
      random_state = 1;
    end
    $display("test %s, clk %.4f ns, s_axis_aclk %.3f ns at phase %.3f ns, seed %0d",
             test_name, period_ns, aclk_ns, aclk_phase_ns, random_state);

    // Bench state
    case_name         = "bench";
    case_limit        = 0;
    case_cycles       = 0;
    cases_run         = 0;
    cases_failed      = 0;
    cycle             = 0;
    store_used        = 0;
    packets_made      = 0;
    received_count    = 0;
    word_index        = 0;
    due_count         = 0;
    low_edges         = 0;
    ready_fault_shown = 0;
    returning         = 0;
    return_edges      = 0;
    reset_seen        = 0;
    ready_low_edges   = -1;
    estimates_at_fall = 0;
    fallen            = 0;
    words_before_fall = 0;
    words_after_fall  = 0;
    aclk_rise_ns      = 0.0;
    make_packets();

    // Ports
    clk            = 1'b0;
    s_axis_aclk    = 1'b0;
    rst_n          = 1'b0;
    s_axis_aresetn = 1'b0;
    s_axis_tvalid  = 1'b0;
    s_axis_tdata   = 32'h0;
    s_axis_tlast   = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    mbist_en       = 1'b0;
    mbist_start    = 1'b0;
    m_axis_tready  = 1'b1;
    clocks_on      = 1;

    if (test_name == "all") begin
      run_case("held_header");
      run_case("last_word");
      run_case("last_two_words");
      run_case("reference_word");
      run_case("header_at_fall");
      run_case("queued_header");
      run_case("queued_two_headers");
      run_case("two_starts_at_fall");
    end else begin
      run_case(test_name);
    end
    close_run();
  end

endmodule
