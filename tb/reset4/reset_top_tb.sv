// =====================================================================
// reset_top_tb.sv
// Four-state reset of a top-level netlist
// =====================================================================

`timescale 1ns / 1ps

module reset_top_tb;

  localparam realtime CLK_PERIOD     = 0.9434;
  localparam realtime INGRESS_PERIOD = 8.138;
  localparam int      CHECK_CYCLES   = 500;
  localparam int      CHAINS         = 28;

  logic              clk;
  logic              s_axis_aclk;
  logic              rst_n;
  logic              s_axis_aresetn;
  logic              s_axis_tready;
  logic              mbist_done;
  logic [4:0]        mbist_fail;
  logic [63:0]       m_axis_tdata;
  logic              m_axis_tvalid;
  logic              m_axis_tlast;
  logic [CHAINS-1:0] scan_out;

  tfo_top u_dut (
    .s_axis_aclk    (s_axis_aclk),
    .s_axis_aresetn (s_axis_aresetn),
    .s_axis_tdata   (32'h0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'b0),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        ({CHAINS{1'b0}}),
    .scan_out       (scan_out),
    .mbist_en       (1'b0),
    .mbist_start    (1'b0),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .m_axis_tlast   (m_axis_tlast)
  );

  // The ingress clock starts out of phase, since the two are unrelated
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    s_axis_aclk = 1'b0;
    #1.7;
    forever #(INGRESS_PERIOD / 2) s_axis_aclk = ~s_axis_aclk;
  end

  // ===================================================================
  // Both resets at their minimum length
  // ===================================================================

  // Each reset must stay low for 64 clk cycles and 8 s_axis_aclk cycles.
  // Both are released together, away from either clock's edge.
  int clk_cycles;
  int ingress_cycles;

  initial begin
    clk_cycles     = 64;
    ingress_cycles = 8;
    void'($value$plusargs("clk_cycles=%d", clk_cycles));
    void'($value$plusargs("ingress_cycles=%d", ingress_cycles));

    rst_n          = 1'b0;
    s_axis_aresetn = 1'b0;
    fork
      repeat (clk_cycles) @(posedge clk);
      repeat (ingress_cycles) @(posedge s_axis_aclk);
    join
    #(CLK_PERIOD / 4);
    rst_n          = 1'b1;
    s_axis_aresetn = 1'b1;
  end

  // ===================================================================
  // Control outputs after the reset
  // ===================================================================

  typedef struct {
    string name;
    int    errors;
  } port_record_t;

  port_record_t ports [5];

  task automatic note(int index, string name, bit unknown, string value, int cycle);
    ports[index].name = name;
    if (unknown) begin
      if (ports[index].errors == 0) begin
        $display("reset: %s is %s in cycle %0d after the reset", name, value, cycle);
      end
      ports[index].errors++;
    end
  endtask

  initial begin
    realtime released;
    realtime ready_at;
    int      failures;

    foreach (ports[index]) begin
      ports[index].errors = 0;
    end
    ready_at = -1.0;

    @(posedge rst_n);
    released = $realtime;
    @(negedge clk);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      note(0, "s_axis_tready", $isunknown(s_axis_tready), $sformatf("%b", s_axis_tready), cycle);
      note(1, "m_axis_tvalid", $isunknown(m_axis_tvalid), $sformatf("%b", m_axis_tvalid), cycle);
      note(2, "m_axis_tlast", $isunknown(m_axis_tlast), $sformatf("%b", m_axis_tlast), cycle);
      note(3, "mbist_done", $isunknown(mbist_done), $sformatf("%b", mbist_done), cycle);
      note(4, "mbist_fail", $isunknown(mbist_fail), $sformatf("%b", mbist_fail), cycle);
      if (ready_at < 0 && s_axis_tready === 1'b1) begin
        ready_at = $realtime;
      end
      @(negedge clk);
    end

    // =================================================================
    // Verdict
    // =================================================================

    failures = 0;
    foreach (ports[index]) begin
      $display("reset: %s unknown in %0d of %0d cycles", ports[index].name, ports[index].errors, CHECK_CYCLES);
      failures += (ports[index].errors != 0);
    end
    if (ready_at >= 0) begin
      $display("reset: s_axis_tready rose %0.1f s_axis_aclk cycles after the reset",
               (ready_at - released) / INGRESS_PERIOD);
    end else begin
      $display("reset: s_axis_tready stayed low");
    end
    $display("reset: at the end m_axis_tvalid %b, mbist_done %b, mbist_fail %b",
             m_axis_tvalid, mbist_done, mbist_fail);

    if (failures != 0) begin
      $error("reset: FAIL, %0d tfo_top control outputs unknown after resets of %0d clk and %0d s_axis_aclk cycles",
             failures, clk_cycles, ingress_cycles);
    end else begin
      $display("reset: PASS, tfo_top control outputs known for %0d clk cycles after resets of %0d clk and %0d s_axis_aclk cycles",
               CHECK_CYCLES, clk_cycles, ingress_cycles);
    end
    $finish;
  end

endmodule
