package pol_tracker_config;

  // taps per filter, 2 or 3; both levels take it from here, so the hardened tile needs no override
  localparam int TAPS = 3;

endpackage
