// Starling-FIE shared constants
package fie_pkg;

  // Lane sizing
  localparam int LANES = 1;
  localparam int LANE_DEPTH = 8;
  localparam int PASS_SLOTS = LANES * (12 - LANE_DEPTH);
  localparam int SLOTS = 2 * PASS_SLOTS;

  // Brick and tile geometry
  localparam int BRICK_X = 19;
  localparam int BRICK_Y = 19;
  localparam int BRICK_Z = 11;
  localparam int PLANE_POINTS = BRICK_X * BRICK_Y;
  localparam int BRICK_POINTS = PLANE_POINTS * BRICK_Z;
  localparam int BRICK_BEATS = (BRICK_POINTS + 1) / 2;
  localparam int TILE_SIDE = 11;
  localparam int TILE_POINTS = TILE_SIDE * TILE_SIDE;
  localparam int TILE_BEATS = (TILE_POINTS + 1) / 2;
  localparam int TILE_RECORDS = 128;

  // Credits on the links between the top and a pipe
  localparam int PLANE_CREDITS = 8;
  localparam int PTCL_CREDITS = 8;
  localparam int PFORCE_CREDITS = 2;

  // Particle link kinds toward a pipe
  localparam logic [1:0] PTCL_RECORD = 2'd0;
  localparam logic [1:0] PTCL_OPEN = 2'd1;
  localparam logic [1:0] PTCL_CLOSE = 2'd2;

  // Scan chains, set from the flop counts of the first synthesis
  localparam int PIPE_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS = 5;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + 4 * PIPE_SCAN_CHAINS;

endpackage
