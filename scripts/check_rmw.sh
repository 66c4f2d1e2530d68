#!/usr/bin/env bash
# Tap read-modify-write cycles in the testbench runs
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
    echo "usage: scripts/check_rmw.sh [--limit CYCLES] [--out DIR] [--runs \"NAME ...\"] [--displaced]"
    echo "  --limit N   bound in clk_sample cycles (default 5, the specification's); a run with"
    echo "              --limit 3 must fail, which shows that the check can fail"
    echo "  --out DIR   build folder (default build/rmw)"
    echo "  --runs      testbench runs by test name (default every run in designs/imc_lane.json)"
    echo "  --displaced hold updates displaced by a load or software access to the limit too"
}

limit=5
judge_displaced=0
out=build/rmw
runs=""
while [ $# -gt 0 ]; do
    case "$1" in
        --limit) limit="$2"; shift 2 ;;
        --out) out="$2"; shift 2 ;;
        --runs) runs="$2"; shift 2 ;;
        --displaced) judge_displaced=1; shift ;;
        -h|--help) usage; exit 0 ;;
        *) usage; echo "FAIL: read-modify-write check, unknown argument $1"; exit 2 ;;
    esac
done

fail() {
    echo "FAIL: read-modify-write check, $1"
    exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for model in RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
    [ -f "$sram/$model" ] || fail "SRAM model $sram/$model not found"
done
if [ -z "$runs" ]; then
    runs=$(python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("designs/imc_lane.json"))["bench"]["plusargs"]))') \
        || fail "cannot read the bench runs from designs/imc_lane.json"
fi
[ -n "$runs" ] || fail "no bench runs"
rm -rf "$out"
mkdir -p "$out"

# Write the monitor, bound into every tap store
# It sees only the tap store's update port, BIST handshake and SRAM pins. An update's request is
# the edge that samples its beat 1 at the port. A write with a read of its state 3 edges before
# is a read-modify-write, and it carries the oldest waiting updates of that state whose merged
# deltas, applied to the read word (or to the write 2 edges before, where the bypass applies),
# give the written word. An update is displaced when a load, a software access or BIST takes a
# command slot while it waits. An update never written this way fails the check.
cat > "$out/rmw_monitor.sv" <<'EOF'
module rmw_monitor (
    input logic         clk,
    input logic         rst_n,
    input logic [1:0]   lane_id,
    input logic         upd_valid,
    input logic         upd_beat,
    input logic [7:0]   upd_state,
    input logic [31:0]  upd_data,
    input logic         mbist_start,
    input logic         mbist_done,
    input logic         men,
    input logic         wen,
    input logic         ren,
    input logic [7:0]   addr,
    input logic [127:0] din,
    input logic [127:0] dout
);

    typedef struct {
        int          edge_number;
        logic [7:0]  state;
        logic [31:0] c;
        logic [31:0] d;
        bit          displaced;
        bit          at_bist;
    } request_t;

    request_t     waiting [$];
    int           edge_now = 0;
    logic [31:0]  beat0 = '0;
    bit           read_at [16];
    logic [7:0]   read_addr_at [16];
    logic [127:0] read_data_at [16];
    bit           write_at [16];
    logic [7:0]   write_addr_at [16];
    logic [127:0] write_data_at [16];
    int           requests = 0;
    int           written = 0;
    int           displaced = 0;
    int           merged_writes = 0;
    int           ambiguous = 0;
    int           unmatched = 0;
    int           during_bist = 0;
    int           dropped_bist = 0;
    int           dropped_reset = 0;
    int           longest = 0;
    int           longest_displaced = 0;
    int           histogram [16];
    int           late_shown = 0;

    function automatic logic [15:0] sat16(input int value);
        if (value > 32767) return 16'h7FFF;
        if (value < -32768) return 16'h8000;
        return value[15:0];
    endfunction

    function automatic int s16(input logic [15:0] value);
        return int'($signed(value));
    endfunction

    function automatic logic [127:0] apply(input logic [127:0] word, input logic [31:0] c, input logic [31:0] d);
        logic [127:0] result;
        for (int t = 0; t < 2; t++) begin
            result[64*t +: 16] = sat16(s16(word[64*t +: 16]) - s16(c[16*t +: 16]));
            result[64*t+16 +: 16] = sat16(s16(word[64*t+16 +: 16]) - s16(d[16*t +: 16]));
            result[64*t+32 +: 16] = sat16(s16(word[64*t+32 +: 16]) - s16(d[16*t +: 16]));
            result[64*t+48 +: 16] = sat16(s16(word[64*t+48 +: 16]) + s16(c[16*t +: 16]));
        end
        return result;
    endfunction

    function automatic logic [31:0] add_delta(input logic [31:0] x, input logic [31:0] y);
        return {sat16(s16(x[31:16]) + s16(y[31:16])), sat16(s16(x[15:0]) + s16(y[15:0]))};
    endfunction

    task automatic clear_history();
        for (int i = 0; i < 16; i++) begin
            read_at[i] = 0;
            write_at[i] = 0;
        end
    endtask

    initial begin
        clear_history();
        for (int i = 0; i < 16; i++) histogram[i] = 0;
    end

    // Retire the waiting updates that a read-modify-write carries
    task automatic take_write(input int state, input logic [127:0] data);
        int           candidates [$];
        logic [127:0] base;
        logic [31:0]  c;
        logic [31:0]  d;
        int           matched;
        int           match_count;
        int           read_edge;
        int           bypass_edge;

        read_edge = edge_now - 3;
        for (int i = 0; i < waiting.size(); i++) begin
            if (waiting[i].state == state && waiting[i].edge_number < read_edge) begin
                candidates.push_back(i);
            end
        end
        if (candidates.size() == 0) return;

        // take the write two edges before in place of the read when the bypass applies
        bypass_edge = (edge_now - 2) % 16;
        base = (write_at[bypass_edge] && write_addr_at[bypass_edge] == state) ? write_data_at[bypass_edge]
                                                                            : read_data_at[read_edge % 16];

        // find how many of the oldest waiting updates the written word holds
        matched = 0;
        match_count = 0;
        c = '0;
        d = '0;
        for (int k = 1; k <= candidates.size(); k++) begin
            c = (k == 1) ? waiting[candidates[0]].c : add_delta(c, waiting[candidates[k-1]].c);
            d = (k == 1) ? waiting[candidates[0]].d : add_delta(d, waiting[candidates[k-1]].d);
            if (apply(base, c, d) == data) begin
                matched = k;
                match_count++;
            end
        end
        if (matched == 0) begin
            unmatched++;
            return;
        end
        if (match_count > 1) ambiguous++;
        if (matched > 1) merged_writes++;

        for (int k = matched - 1; k >= 0; k--) begin
            request_t request;
            int       cycles;
            request = waiting[candidates[k]];
            cycles = edge_now - request.edge_number;
            written++;
            if (request.displaced) begin
                displaced++;
                if (cycles > longest_displaced) longest_displaced = cycles;
            end else begin
                histogram[cycles > 15 ? 15 : cycles]++;
                if (cycles > longest) longest = cycles;
            end
            if (cycles > 5 && late_shown < 10) begin
                $display("RMW late lane %0d state %0d request at edge %0d written at edge %0d (%0d cycles%s)",
                         lane_id, state, request.edge_number, edge_now, cycles,
                         request.displaced ? ", displaced" : "");
                late_shown++;
            end
            waiting.delete(candidates[k]);
        end
    endtask

    always @(posedge clk) begin
        edge_now++;
        if (!rst_n) begin
            dropped_reset += waiting.size();
            waiting.delete();
            clear_history();
        end else begin
            // record the SRAM pins, and the data of the previous edge's read
            read_data_at[(edge_now - 1) % 16] = dout;
            read_at[edge_now % 16] = men && ren && !wen;
            read_addr_at[edge_now % 16] = addr;
            write_at[edge_now % 16] = men && wen;
            write_addr_at[edge_now % 16] = addr;
            write_data_at[edge_now % 16] = din;

            // a read with its write 3 edges later is a read-modify-write
            if (men && wen && read_at[(edge_now - 3) % 16] && read_addr_at[(edge_now - 3) % 16] == addr) begin
                take_write(int'(addr), din);
            end

            // a load, software read or commit issued 4 edges ago displaces every update waiting then
            if ((read_at[(edge_now - 3) % 16] && !(men && wen && read_addr_at[(edge_now - 3) % 16] == addr))
                || (men && wen && !read_at[(edge_now - 3) % 16])) begin
                for (int i = 0; i < waiting.size(); i++) begin
                    if (waiting[i].edge_number <= edge_now - 4) waiting[i].displaced = 1'b1;
                end
            end

            // take the update port
            if (mbist_start) begin
                for (int i = 0; i < waiting.size(); i++) waiting[i].at_bist = 1'b1;
            end
            if (upd_valid && !upd_beat) beat0 = upd_data;
            if (upd_valid && upd_beat) begin
                if (mbist_start || !mbist_done) begin
                    during_bist++;
                end else begin
                    waiting.push_back('{edge_now, upd_state, beat0, upd_data, 1'b0, 1'b0});
                    requests++;
                end
            end
        end
    end

    // Report each lane
    final begin
        int    unwritten;
        int    still_waiting;
        string spread;
        unwritten = 0;
        still_waiting = 0;
        foreach (waiting[i]) begin
            if (waiting[i].at_bist) begin
                dropped_bist++;
            end else if (waiting[i].displaced) begin
                still_waiting++;
            end else if (edge_now - waiting[i].edge_number > 8) begin
                unwritten++;
            end
        end
        spread = "";
        for (int i = 0; i < 16; i++) begin
            if (histogram[i] != 0) spread = {spread, $sformatf(" %0d:%0d", i, histogram[i])};
        end
        $display("RMW lane %0d requests %0d written %0d longest %0d displaced %0d longest_displaced %0d merged %0d ambiguous %0d unmatched %0d during_bist %0d dropped_bist %0d dropped_reset %0d still_waiting %0d unwritten %0d spread%s",
                 lane_id, requests, written, longest, displaced, longest_displaced, merged_writes, ambiguous, unmatched,
                 during_bist, dropped_bist, dropped_reset, still_waiting, unwritten, spread);
    end

endmodule

bind imc_tap_store rmw_monitor u_rmw_monitor (
    .clk         (clk),
    .rst_n       (rst_n),
    .lane_id     (lane_id),
    .upd_valid   (upd_valid),
    .upd_beat    (upd_beat),
    .upd_state   (upd_state),
    .upd_data    (upd_data),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .men         (u_sram_tap0.men),
    .wen         (u_sram_tap0.wen),
    .ren         (u_sram_tap0.ren),
    .addr        (u_sram_tap0.addr),
    .din         ({u_sram_tap1.din, u_sram_tap0.din}),
    .dout        ({u_sram_tap1.dout, u_sram_tap0.dout})
);
EOF

# Build the testbench with the monitor
echo "rmw: building the testbench with the monitor"
start=$(date +%s)
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -DFUNCTIONAL --x-initial unique --x-assign unique -j 4 \
    -Itb --top-module warthog_imc_tb -Mdir "$out/obj" \
    rtl/*.sv "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tests/bench/sg13g2_slgcp_1.v tb/warthog_imc_tb.sv "$out/rmw_monitor.sv" > "$out/build.log" 2>&1
status=$?
echo "rmw: build took $(( $(date +%s) - start )) s"
if [ $status -ne 0 ]; then
    grep -m 10 "%Error" "$out/build.log"
    fail "the testbench does not build (see $out/build.log)"
fi

# Run and collect each lane's figures
longest=0
longest_displaced=0
total=0
total_displaced=0
for run in $runs; do
    "$out/obj/Vwarthog_imc_tb" "+test=$run" +period_ns=7.5 > "$out/$run.log" 2>&1
    status=$?
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/$run.log" | tail -1)
    [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] || fail "run $run did not pass (see $out/$run.log)"
    grep "^RMW lane" "$out/$run.log" | awk '
        { for (i = 2; i < NF; i += 2) value[$i] = $(i + 1) }
        { lanes++; requests += value["requests"]; written += value["written"]; displaced += value["displaced"]
          merged += value["merged"]; unwritten += value["unwritten"]
          if (value["longest"] > longest) longest = value["longest"]
          if (value["longest_displaced"] > late) late = value["longest_displaced"] }
        END { printf "%d %d %d %d %d %d %d %d\n", lanes, requests, written, displaced, merged, unwritten, longest, late }
    ' > "$out/$run.figures"
    read -r lanes requests written displaced merged unwritten cycles late < "$out/$run.figures"
    [ "${lanes:-0}" -eq 4 ] || fail "run $run printed ${lanes:-0} of 4 lane monitors (see $out/$run.log)"
    [ "$unwritten" -eq 0 ] || fail "run $run: $unwritten updates not written 3 cycles after a read (see $out/$run.log)"
    echo "rmw: $run: $requests requests, $written written ($merged merged writes), longest $cycles cycles; $displaced displaced, longest $late cycles"
    total=$((total + written))
    total_displaced=$((total_displaced + displaced))
    [ "$cycles" -gt "$longest" ] && longest=$cycles
    [ "$late" -gt "$longest_displaced" ] && longest_displaced=$late
done

# Judge
[ "$total" -gt 0 ] || fail "no update was written in any run"
echo "rmw: $total updates written, every one 3 cycles after its read"
echo "rmw: $total_displaced of them displaced by a load, software access or BIST, longest $longest_displaced cycles"
echo "FIGURE rmw_request_to_write_cycles $longest"
echo "FIGURE rmw_displaced_request_to_write_cycles $longest_displaced"
[ "$longest" -le "$limit" ] || fail "longest request to write $longest cycles, over the limit of $limit"
if [ "$judge_displaced" = 1 ] && [ "$longest_displaced" -gt "$limit" ]; then
    fail "longest request to write of a displaced update $longest_displaced cycles, over the limit of $limit"
fi
echo "PASS: read-modify-write check, longest $longest cycles from request to write (limit $limit)"
