// ==========================================================================
// register_cases.svh  Addresses that must get an ERROR response
// ==========================================================================

localparam int UNLISTED_COUNT = 14;
localparam bit [11:0] UNLISTED_ADDRESSES [UNLISTED_COUNT] = '{
  12'h00C, 12'h014, 12'h01C, 12'h028, 12'h040, 12'h0FC, 12'h180,
  12'h1FC, 12'h240, 12'h2FC, 12'h380, 12'h400, 12'h800, 12'hFFC
};
