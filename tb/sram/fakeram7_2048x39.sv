// =====================================================================
// fakeram7_2048x39.sv
// Simulation model of the 2048x39 SRAM macro
// =====================================================================

module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int WORDS = 2048;
  localparam int BITS  = 39;

  logic [BITS-1:0] memory [WORDS];

  // ===================================================================
  // Fault injection
  // ===================================================================

  // +sram_fault=NAME sticks one bit of one word in every instance whose
  // path holds NAME as whole path segments (u_capture_0, dut.u_reference).
  bit    fault_on;
  string fault_target;
  int    fault_address;
  int    fault_bit;
  bit    fault_value;

  // A flattened netlist names the macro by an escaped identifier that
  // holds its whole path, sometimes with a prefix, so escapes and spaces
  // are dropped and a segment may also end in NAME after an underscore.
  function automatic bit path_holds(string path, string name);
    string plain_path;
    string framed_path;
    string framed_name;
    string prefixed_name;
    plain_path = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] != "\\" && path[index] != " ") begin
        plain_path = {plain_path, string'(path[index])};
      end
    end
    framed_path   = {".", plain_path, "."};
    framed_name   = {".", name, "."};
    prefixed_name = {"_", name, "."};
    for (int start = 0; start + framed_name.len() <= framed_path.len(); start++) begin
      if (framed_path.substr(start, start + framed_name.len() - 1) == framed_name ||
          framed_path.substr(start, start + prefixed_name.len() - 1) == prefixed_name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    fault_on      = 1'b0;
    fault_address = 1;
    fault_bit     = 0;
    fault_value   = 1'b1;
    void'($value$plusargs("sram_fault_address=%d", fault_address));
    void'($value$plusargs("sram_fault_bit=%d", fault_bit));
    void'($value$plusargs("sram_fault_value=%d", fault_value));
    if ($value$plusargs("sram_fault=%s", fault_target)) begin
      fault_on = path_holds($sformatf("%m"), fault_target);
    end
    if (fault_on) begin
      $display("%m: bit %0d of word %0d stuck at %0d", fault_bit, fault_address, fault_value);
    end
  end

  // ===================================================================
  // Access
  // ===================================================================

  // Read data is valid only in the cycle after a read with ce_in high,
  // and unknown after a write or an idle cycle, as on the macro.
  always_ff @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      for (int word = 0; word < WORDS; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
      if (fault_on && int'(addr_in) == fault_address) begin
        rd_out[fault_bit] <= fault_value;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
