// Expected allocation for the testbench

package cfa_expected_pkg;
  import cfa_model_pkg::*;

  class expected_allocation;
    int             number;
    int             commit_cycle;
    settings_t      settings;
    sample_t        sample;
    int             active_count;
    current_words_t primary;
    current_words_t alternative;
    bit             has_alternative;
    bit             started;
    bit             primary_viable;
    bit             alternative_viable;
    int             index;

    function new();
      has_alternative    = 0;
      started            = 0;
      primary_viable     = 1;
      alternative_viable = 0;
      index              = 0;
    endfunction
  endclass

endpackage
