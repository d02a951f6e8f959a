// ==========================================================================
// lead_cases.svh  Lead values and frames of the LEAD runs
// ==========================================================================

// Short lead of the directed runs, 70 cycles (the 48 beats of a 1,518-byte
// frame and 22 cycles of stages). +lead_ps= replaces it.
localparam longint LEAD_SHORT_PS = 84350;

// Two-port burst on one stream, frames for ports 0 and 4 captured 10
// cycles apart
localparam int     BURST_PAIR_LENGTH = 1518;
localparam longint BURST_PAIR_GAP_PS = 12050;

// Frame held while LEAD is written, 20 beats offered 200 cycles ahead
localparam int     HELD_LENGTH   = 640;
localparam longint HELD_AHEAD_PS = 241000;

// Values written to LEAD in the register case
localparam int LEAD_VALUE_COUNT = 6;
localparam bit [31:0] LEAD_VALUES [LEAD_VALUE_COUNT] = '{
  32'h0000_0000, 32'h0003_FFFF, 32'hFFFF_FFFF, 32'h0002_AAAA, 32'h0001_5555, 32'hFFFC_0000
};

// Back-to-back 1,518-byte frames from one stream into one port
localparam int BACK_TO_BACK_FRAMES = 8;

// Offset of the second port of the offset pair, ahead of the first
localparam longint OFFSET_PAIR_AHEAD_PS = 1000000;
