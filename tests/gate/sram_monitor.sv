// SRAM pin monitor and stuck cell

module sram_monitor (
    input logic       A_CLK,
    input logic       A_MEN,
    input logic       A_WEN,
    input logic       A_REN,
    input logic       A_BIST_EN,
    input logic       A_BIST_MEN,
    input logic       A_BIST_WEN,
    input logic       A_BIST_REN,
    input logic [7:0] A_BIST_ADDR
);

    import bist_results_pkg::*;

    string        path;
    int           index;
    logic         bist_en_seen;
    logic         access_seen;
    logic         check_next;
    logic         access_now;
    logic [255:0] read_seen;
    int           fault_sram;
    int           fault_word;
    int           fault_bit;
    int           fault_value;

    // Find the BIST_FAIL bit of this SRAM from its instance path
    function automatic int digit_after(input string text, input string key);
        for (int i = 0; i + key.len() < text.len(); i++)
            if (text.substr(i, i + key.len() - 1) == key) begin
                if (text[i + key.len()] >= "0" && text[i + key.len()] <= "9")
                    return text[i + key.len()] - "0";
            end
        return -1;
    endfunction

    // Name the macro as the netlist does, without the testbench and the monitor
    function automatic string macro_name(input string text);
        int first;
        first = 0;
        for (int i = 0; i + 4 <= text.len(); i++)
            if (text.substr(i, i + 3) == "dut.") begin
                first = i + 4;
                break;
            end
        return text.substr(first, text.len() - 11);
    endfunction

    initial begin
        path = macro_name($sformatf("%m"));
        if (digit_after(path, "u_sram_tap") >= 0 && digit_after(path, "u_lane") >= 0)
            index = 2 * digit_after(path, "u_lane") + digit_after(path, "u_sram_tap");
        else if (digit_after(path, "u_sram_avg") >= 0)
            index = 8 + digit_after(path, "u_sram_avg");
        else
            index = -1;
        monitors = monitors + 1;
        if (index >= 0 && index < SRAMS) begin
            sram_path[index] = path;
            sram_seen[index] = sram_seen[index] + 1;
        end else
            $display("bist: ERROR SRAM %s has no BIST_FAIL bit", path);
        if (!$value$plusargs("fault_sram=%d", fault_sram))
            fault_sram = -1;
        if (!$value$plusargs("fault_word=%d", fault_word))
            fault_word = 90;
        if (!$value$plusargs("fault_bit=%d", fault_bit))
            fault_bit = 17;
        if (!$value$plusargs("fault_value=%d", fault_value))
            fault_value = 1;
        if (fault_sram == index)
            $display("bist: stuck cell in SRAM %0d (%s), word %0d bit %0d at %0d", index, path, fault_word, fault_bit, fault_value);
        bist_en_seen = 1'b0;
        access_seen = 1'b0;
        check_next = 1'b0;
        read_seen = '0;
    end

    // Restore the stuck cell after every edge, so that each read sees it
    always @(negedge A_CLK)
        if (fault_sram == index)
            i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value[0];

    // Count accesses and check the quiet edges around each change of A_BIST_EN
    // Sampled mid-cycle, the pins hold what the macro takes at the next rising edge.
    assign access_now = A_MEN || A_BIST_MEN;

    always @(negedge A_CLK) begin
        if (monitor_on && index >= 0) begin
            if (A_BIST_EN !== bist_en_seen) begin
                enable_changes[index] = enable_changes[index] + 1;
                if (access_now || access_seen) begin
                    quiet_violations[index] = quiet_violations[index] + 1;
                    $display("bist: ERROR SRAM %0d accessed next to a change of A_BIST_EN at %0t", index, $time);
                end
            end else if (check_next && access_now) begin
                quiet_violations[index] = quiet_violations[index] + 1;
                $display("bist: ERROR SRAM %0d accessed on the edge after a change of A_BIST_EN at %0t", index, $time);
            end
            if (!A_BIST_EN && A_MEN && (A_WEN || A_REN) && traffic_phase)
                traffic_accesses[index] = traffic_accesses[index] + 1;
            if (A_BIST_EN && A_BIST_MEN && A_BIST_WEN)
                bist_writes[index] = bist_writes[index] + 1;
            else if (A_BIST_EN && A_BIST_MEN && A_BIST_REN) begin
                bist_reads[index] = bist_reads[index] + 1;
                if (!read_seen[A_BIST_ADDR]) begin
                    read_seen[A_BIST_ADDR] = 1'b1;
                    bist_addresses[index] = bist_addresses[index] + 1;
                end
            end
            check_next = (A_BIST_EN !== bist_en_seen);
        end
        bist_en_seen = A_BIST_EN;
        access_seen = access_now;
    end

endmodule
