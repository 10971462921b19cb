// Sizes that the lane and the top must agree on.
package veleta_pkg;

  localparam int PENDING_DEPTH = 21;                  // lane pending-table entries, 16 to 48
  localparam int TAG_WIDTH = $clog2(PENDING_DEPTH);   // lookup tag, the pending entry number

endpackage
