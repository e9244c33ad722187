// Centralia-RSE acceptance runs

  // Set by the macro checks when tb/bench.mk binds them into the bench
  bit macro_checks_bound = 0;
  int bist_macros_marched = -1;
