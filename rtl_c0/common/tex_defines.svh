`ifndef TEX_DEFINES_SVH
`define TEX_DEFINES_SVH

// replay queue size, 8 to 24; a second bench build overrides it
`ifndef TEX_REPLAY_ENTRIES
`define TEX_REPLAY_ENTRIES 8
`endif

`endif
