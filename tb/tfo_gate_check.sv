// =====================================================================
// tfo_gate_check.sv
// Clock gate rules, bound into the RTL
// =====================================================================

// The sign-off's bench may not reach inside the design, so this file is
// compiled with the bench in RTL simulation only and is never part of
// the sign-off's bench sources. Each gate cell finds its tile's port
// monitor by instance path, because a lane cannot see the tile's ports.

// =====================================================================
// Tiles and gate cells by instance path
// =====================================================================

module tfo_gate_registry;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES          = tfo_pkg::LANES;
  localparam int TILES          = 16;
  localparam int CELLS          = 512;
  localparam int GATES_PER_TILE = 1 + 2 * LANES;
  localparam int TILE_IDLE      = (2 * LANES + 3) / 4 + 10;
  localparam int LANE_IDLE      = 6;
  localparam int LANE_SUFFIX    = 26;

  // Port history of each tile, as it stands in the cycle after an edge
  string      tile_path  [0:TILES-1];
  int         tile_quiet [0:TILES-1] = '{default: 0};
  logic [1:0] tile_reset [0:TILES-1] = '{default: 2'b11};
  logic       tile_scan  [0:TILES-1] = '{default: 1'b0};
  bit         tile_armed [0:TILES-1] = '{default: 0};
  int         tile_cells [0:TILES-1] = '{default: 0};
  int         tile_loads [0:TILES-1] = '{default: 0};
  int         tiles      = 0;

  // Cycles checked and closed, by gate cell
  bit         cell_lane    [0:CELLS-1] = '{default: 0};
  longint     cell_checked [0:CELLS-1] = '{default: 0};
  longint     cell_closed  [0:CELLS-1] = '{default: 0};
  int         cells        = 0;
  int         outside      = 0;

  // Scope that holds a bound instance
  function automatic string scope_of(input string path);
    for (int index = path.len() - 1; index > 0; index--) begin
      if (path[index] == ".") begin
        return path.substr(0, index - 1);
      end
    end
    return path;
  endfunction

  // Innermost tile whose path begins the given one
  function automatic int tile_of(input string path);
    int found;
    int size;
    found = -1;
    for (int tile = 0; tile < tiles; tile++) begin
      size = tile_path[tile].len();
      if (path.len() > size && path[size] == "." && path.substr(0, size - 1) == tile_path[tile]) begin
        if (found < 0 || size > tile_path[found].len()) begin
          found = tile;
        end
      end
    end
    return found;
  endfunction

  task automatic add_tile(input string path, output int tile);
    tile = -1;
    if (tiles == TILES) begin
      tfo_tb.fail({"more tile modules than the gate checks hold, at ", path});
      return;
    end
    tile            = tiles;
    tile_path[tile] = path;
    tiles++;
  endtask

  task automatic add_cell(input string path, output int tile, output int slot, output int idle_cycles);
    string relative;
    tile        = tile_of(path);
    slot        = -1;
    idle_cycles = 0;
    if (tile < 0) begin
      outside++;
      return;
    end
    relative = path.substr(tile_path[tile].len() + 1, path.len() - 1);
    if (relative == "u_clock_gate.u_icg") begin
      idle_cycles = TILE_IDLE;
    end else if (relative.len() > LANE_SUFFIX &&
                 relative.substr(relative.len() - LANE_SUFFIX, relative.len() - 1) == ".u_lane.u_clock_gate.u_icg") begin
      idle_cycles = LANE_IDLE;
    end else begin
      tfo_tb.fail({"clock gate cell of no known gate: ", path});
      tile = -1;
      return;
    end
    if (cells == CELLS) begin
      tfo_tb.fail({"more clock gate cells than the gate checks hold, at ", path});
      tile = -1;
      return;
    end
    slot            = cells;
    cell_lane[slot] = idle_cycles == LANE_IDLE;
    cells++;
    tile_cells[tile]++;
  endtask

  task automatic add_load(input string path, output int tile);
    tile = tile_of(path);
    if (tile < 0) begin
      tfo_tb.fail({"gate load check in no tile module: ", path});
      return;
    end
    tile_loads[tile]++;
  endtask

  // Every tile must show all its gate cells and load checks, so that a
  // renamed gate cannot leave its rule unchecked
  initial begin
    #0.01;
    if (tiles == 0) begin
      tfo_tb.fail("no tile module found for the clock gate checks");
    end
    if (outside > 0) begin
      tfo_tb.fail($sformatf("%0d clock gate cells lie in no tile module", outside));
    end
    for (int tile = 0; tile < tiles; tile++) begin
      if (tile_cells[tile] != GATES_PER_TILE || tile_loads[tile] != GATES_PER_TILE) begin
        tfo_tb.fail($sformatf("%s: %0d clock gate cells and %0d load checks found, expected %0d of each",
                              tile_path[tile], tile_cells[tile], tile_loads[tile], GATES_PER_TILE));
      end
    end
  end

  final begin
    longint checked [0:1];
    longint closed  [0:1];
    checked = '{0, 0};
    closed  = '{0, 0};
    for (int slot = 0; slot < cells; slot++) begin
      checked[cell_lane[slot]] += cell_checked[slot];
      closed[cell_lane[slot]]  += cell_closed[slot];
    end
    $display("GATES cells %0d tiles %0d", cells, tiles);
    $display("GATES tile closed %0d of %0d cycles, lane closed %0d of %0d cycles",
             closed[0], checked[0], closed[1], checked[1]);
  end

endmodule

// =====================================================================
// Port monitor of one tile
// =====================================================================

// rst_n in the two cycles before, scan_en in the cycle before, and the
// run of cycles with bc_valid low, rst_n high and scan_en low
module tfo_gate_ports (
  input logic clk,
  input logic rst_n,
  input logic bc_valid,
  input logic scan_en
);

  timeunit 1ns;
  timeprecision 1ps;

  int         tile  = -1;
  int         quiet = 0;
  logic [1:0] reset = 2'b11;
  bit         armed = 0;

  initial begin
    tfo_tb.gates.add_tile(tfo_tb.gates.scope_of($sformatf("%m")), tile);
  end

  always @(posedge clk) begin
    if (tile >= 0) begin
      armed = armed || reset[0] === 1'b0;
      reset = {reset[0], rst_n};
      if (bc_valid === 1'b0 && rst_n === 1'b1 && scan_en === 1'b0) begin
        quiet = (quiet < 255) ? quiet + 1 : quiet;
      end else begin
        quiet = 0;
      end
      tfo_tb.gates.tile_armed[tile] <= armed;
      tfo_tb.gates.tile_reset[tile] <= reset;
      tfo_tb.gates.tile_scan[tile]  <= scan_en;
      tfo_tb.gates.tile_quiet[tile] <= quiet;
    end
  end

endmodule

// =====================================================================
// Enable of one gate cell against its tile's ports
// =====================================================================

module tfo_gate_cell (
  input logic clk,
  input logic enable,
  input logic scan_en
);

  timeunit 1ns;
  timeprecision 1ps;

  string name;
  int    tile        = -1;
  int    slot        = -1;
  int    idle_cycles = 0;

  // After every tile monitor has registered
  initial begin
    #0.001;
    name = tfo_tb.gates.scope_of($sformatf("%m"));
    tfo_tb.gates.add_cell(name, tile, slot, idle_cycles);
  end

  always @(posedge clk) begin
    if (tile >= 0 && tfo_tb.gates.tile_armed[tile] && scan_en === 1'b0 && tfo_tb.gates.tile_scan[tile] === 1'b0) begin
      tfo_tb.gates.cell_checked[slot]++;
      if (enable === 1'b0) begin
        tfo_tb.gates.cell_closed[slot]++;
      end
      if (tfo_tb.gates.tile_reset[tile][1] === 1'b0) begin
        if (enable !== 1'b1) begin
          tfo_tb.fail($sformatf("clock gate %s enable %b two cycles after rst_n low at the tile's ports, expected open",
                                name, enable));
        end
      end else if (tfo_tb.gates.tile_quiet[tile] >= idle_cycles) begin
        if (enable !== 1'b0) begin
          tfo_tb.fail($sformatf("clock gate %s enable %b after %0d cycles without bc_valid at the tile's ports, expected closed",
                                name, enable, idle_cycles));
        end
      end else if ($isunknown(enable)) begin
        tfo_tb.fail($sformatf("clock gate %s enable %b", name, enable));
      end
    end
  end

endmodule

// =====================================================================
// No load behind a closed gate
// =====================================================================

module tfo_gate_load (
  input logic clk,
  input logic reset_n,
  input logic enable,
  input logic load
);

  timeunit 1ns;
  timeprecision 1ps;

  string name;
  int    tile  = -1;
  bit    armed = 0;

  initial begin
    #0.001;
    name = tfo_tb.gates.scope_of($sformatf("%m"));
    tfo_tb.gates.add_load(name, tile);
  end

  // The enable follows the reset one cycle later
  always @(posedge clk) begin
    if (armed && load === 1'b1 && enable !== 1'b1) begin
      tfo_tb.fail($sformatf("clock gate of %s enable %b while a register behind it loads", name, enable));
    end
    if (reset_n === 1'b0) begin
      armed = 1;
    end
  end

endmodule

// =====================================================================
// Binds
// =====================================================================

bind tfo_tb tfo_gate_registry gates ();

bind tfo_tile tfo_gate_ports gate_ports (
  .clk      (clk),
  .rst_n    (rst_n),
  .bc_valid (bc_valid),
  .scan_en  (scan_en)
);

bind ICGx1_ASAP7_75t_R tfo_gate_cell gate_check (
  .clk     (CLK),
  .enable  (ENA),
  .scan_en (SE)
);

bind tfo_tile_ctrl tfo_gate_load gate_load (
  .clk     (clk),
  .reset_n (rst_n),
  .enable  (tile_enable),
  .load    (|stage_valid[3:0] || |stage_first || |square_select || sum_load || |rank_select || rank_merge ||
            rank_update)
);

bind tfo_lane tfo_gate_load gate_load (
  .clk     (clk),
  .reset_n (rst_n),
  .enable  (clock_enable),
  .load    (stage_valid[4] || stage_valid[5])
);
