// Message traces of credits, completions and core resets, one row per step
//
// Each row waits its number of clk cycles after the row before it, then acts on the next
// edge. Nodes are indices into the bench's shard 2 nodes. A row that names a request gives
// the number of the row that sent it. A reset release hits edge A, so a later row that
// waits 1 acts at edge A+1 and the one after it, waiting 1 again, at A+2.
//
// Columns: trace, wait, action, port, a, b, c
//   SEND     port, a = 0 READ, 1 WRITE, 2 FLUSH, b = node, c = page
//   HOLD     the next SEND is kept by its worker until released
//   WORKERS  a = 1 workers take requests, 0 they stop
//   CREDIT   port, a = extra credits
//   RESET    core reset asserted, a = 1 drives requests, credits and completions during it
//   RELEASE  core reset released
//   STALE    completion of the request of row a, as it was dispatched
//   TWICE    completion of the held request of row a on ports port and port + 1 together
//   EXPECT   register a reads b
//   CLEAR    register a written

localparam int TRACE_ROWS = 38;

localparam trace_row_t TRACES [TRACE_ROWS] = '{
  // Credits returned while the core is in reset are ignored (L2)
  '{1,  0, TRACE_WORKERS,  0, 0, 0, 0},
  '{1,  0, TRACE_SEND,     0, 1, 0, 0},
  '{1,  0, TRACE_SEND,     1, 0, 1, 0},
  '{1,  0, TRACE_SEND,     2, 1, 2, 0},
  '{1, 30, TRACE_RESET,    0, 1, 0, 0},
  '{1, 16, TRACE_RELEASE,  0, 0, 0, 0},
  '{1,  0, TRACE_WORKERS,  0, 1, 0, 0},
  '{1, 30, TRACE_EXPECT,   0, 12'h010, 8, 0},
  '{1,  0, TRACE_EXPECT,   0, 12'h01C, 8, 0},
  '{1,  0, TRACE_SEND,     3, 0, 3, 0},
  '{1,  0, TRACE_DRAIN,    0, 0, 0, 0},

  // Credits beyond 15 are dropped and counted (B6)
  '{2,  0, TRACE_CREDIT,   1, 7, 0, 0},
  '{2, 12, TRACE_EXPECT,   0, 12'h014, 15, 0},
  '{2,  0, TRACE_CREDIT,   1, 2, 0, 0},
  '{2,  6, TRACE_EXPECT,   0, 12'h024, 2, 0},
  '{2,  0, TRACE_EXPECT,   0, 12'h014, 15, 0},
  '{2,  0, TRACE_CLEAR,    0, 12'h024, 0, 0},
  '{2,  0, TRACE_EXPECT,   0, 12'h024, 0, 0},
  '{2,  0, TRACE_RESET,    0, 0, 0, 0},
  '{2, 16, TRACE_RELEASE,  0, 0, 0, 0},

  // A completion of a request that the reset dropped, at edges A+1 and A+2 (L2, L5)
  '{3, 20, TRACE_HOLD,     0, 0, 0, 0},
  '{3,  0, TRACE_SEND,     2, 1, 4, 0},
  '{3, 40, TRACE_RESET,    0, 0, 0, 0},
  '{3, 16, TRACE_RELEASE,  0, 0, 0, 0},
  '{3,  1, TRACE_STALE,    0, 21, 0, 0},
  '{3,  1, TRACE_STALE,    1, 21, 0, 0},
  '{3, 40, TRACE_EXPECT,   0, 12'h148, 1, 0},
  '{3,  0, TRACE_SEND,     3, 1, 4, 0},
  '{3,  0, TRACE_DRAIN,    0, 0, 0, 0},

  // Two equal completions in one cycle free the entry once, and the waiting READ follows (L5)
  '{4,  0, TRACE_HOLD,     0, 0, 0, 0},
  '{4,  0, TRACE_SEND,     0, 1, 5, 0},
  '{4, 30, TRACE_SEND,     0, 0, 5, 0},
  '{4, 10, TRACE_TWICE,    2, 30, 0, 0},
  '{4, 30, TRACE_EXPECT,   0, 12'h150, 1, 0},
  '{4,  0, TRACE_EXPECT,   0, 12'h14C, 0, 0},
  '{4,  0, TRACE_DRAIN,    0, 0, 0, 0},
  '{4,  0, TRACE_EXPECT,   0, 12'h148, 1, 0},
  '{4,  0, TRACE_END,      0, 0, 0, 0}
};
