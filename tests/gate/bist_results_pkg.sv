// SRAM activity seen by the BIST testbench

package bist_results_pkg;

    localparam int SRAMS = 11;

    logic        monitor_on = 1'b0;
    logic        traffic_phase = 1'b0;
    int          monitors = 0;
    string       sram_path [SRAMS];
    int          sram_seen [SRAMS];
    int          traffic_accesses [SRAMS];
    int          bist_writes [SRAMS];
    int          bist_reads [SRAMS];
    int          bist_addresses [SRAMS];
    int          enable_changes [SRAMS];
    int          quiet_violations [SRAMS];

endpackage
