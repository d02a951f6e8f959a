// ==========================================================================
// workload_sizes.svh  Frame sizes drawn by the sustained workload
// ==========================================================================

localparam int WORKLOAD_SIZE_COUNT = 16;
localparam int WORKLOAD_SIZES [WORKLOAD_SIZE_COUNT] = '{
  64,   65,   70,   97,  100,  129,  200,  256,
  300,  512,  640, 1000, 1024, 1500, 1518,  128
};
