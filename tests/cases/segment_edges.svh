// ==========================================================================
// segment_edges.svh  Start distances on each side of segment boundaries
// ==========================================================================

// Distance d in ps from the scheduled start to the port time of the release
// cycle; the frame starts in segment floor(4 x (1204 - d) / 1205), which
// changes between d = 300 and 301, 601 and 602, 902 and 903.
localparam int EDGE_COUNT = 13;
localparam longint EDGE_DISTANCES [EDGE_COUNT] = '{
  0, 1, 300, 301, 302, 601, 602, 603, 902, 903, 904, 1203, 1204
};
