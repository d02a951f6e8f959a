// ==========================================================================
// sustained_runs.svh  Frame runs that outpace one stream or one FIFO
// ==========================================================================

// Back-to-back frames at line rate from one stream into one port. A 65-byte
// frame fills 3 beats (3,615 ps at a beat a cycle) but holds the line for
// 3,400 ps, so the stream falls 215 ps behind with every frame.
localparam int SHORT_RUN_FRAMES = 800;
localparam int SHORT_RUN_LENGTH = 65;

// Merged port: one 1,518-byte frame (48 beats) written first, then 65-byte
// frames of the other stream due every 3 cycles, as fast as the stream
// delivers them, from 20 ns after the long frame's last beat until the long
// frame is due. The first 26 fill the FIFO's other 80 beats.
localparam int     MERGED_LONG_LENGTH   = 1518;
localparam int     MERGED_SHORT_LENGTH  = 65;
localparam longint MERGED_SPACING_PS    = 3615;
localparam longint MERGED_FIRST_LEAD_PS = 20000;
