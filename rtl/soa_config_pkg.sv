package soa_config_pkg;

  // taps per polyphase path, 3 to 6; the lanes take it from here because the
  // top instantiates them without a parameter override
  localparam int TAPS = 3;

endpackage
