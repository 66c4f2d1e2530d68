#!/usr/bin/env bash
# Tap read-modify-write and the wait of displaced updates
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
    echo "usage: scripts/check_rmw.sh [--limit CYCLES] [--out DIR] [--runs \"NAME ...\"] [--jobs N] [--displaced]"
    echo "  --limit N   bound on one tap set's read-modify-write, from issue to write, in clk_sample"
    echo "              cycles (default 5, the specification's); --limit 3 must fail"
    echo "  --out DIR   build folder (default build/rmw)"
    echo "  --runs      testbench runs by test name (default every run in designs/imc_lane.json)"
    echo "  --jobs N    Verilator build threads (default 4)"
    echo "  --displaced also hold the time from arrival to write of displaced updates to the limit"
}

limit=5
judge_displaced=0
out=build/rmw
runs=""
jobs=4
while [ $# -gt 0 ]; do
    case "$1" in
        --limit) limit="$2"; shift 2 ;;
        --out) out="$2"; shift 2 ;;
        --runs) runs="$2"; shift 2 ;;
        --jobs) jobs="$2"; shift 2 ;;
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
# Commands are taken from the command register, reads and writes from the SRAM pins. Each
# update command's read-modify-write is timed from its read and from its issue to its write,
# and the written word must equal the read word (or the bypassed write) with the merged deltas
# of the oldest waiting updates of its state. An update's wait runs from the edge that samples
# its beat 1 to the edge that issues it, and must not exceed 2N+1 edges, N being the commands
# issued in that time. An update never written fails, unless reset or BIST discards it.
cat > "$out/rmw_monitor.sv" <<'EOF'
module rmw_monitor #(
    parameter int SPACING = 12
) (
    input logic         clk,
    input logic         rst_n,
    input logic [1:0]   lane_id,
    input logic         tune_load,
    input logic         upd_valid,
    input logic         upd_beat,
    input logic [7:0]   upd_state,
    input logic [31:0]  upd_data,
    input logic         mem_req,
    input logic [1:0]   mem_lane,
    input logic         mbist_start,
    input logic         mbist_done,
    input logic         cmd_valid,
    input logic [1:0]   cmd_type,
    input logic [7:0]   cmd_state,
    input logic         men,
    input logic         wen,
    input logic         ren,
    input logic [7:0]   addr,
    input logic [127:0] din,
    input logic [127:0] dout
);

    localparam logic [1:0] CMD_LOAD = 2'd0;
    localparam logic [1:0] CMD_READ = 2'd1;
    localparam logic [1:0] CMD_UPDATE = 2'd2;
    localparam logic [1:0] CMD_COMMIT = 2'd3;
    localparam int HISTORY = 16;
    localparam int ISSUE_RING = 8192;
    localparam int SHOWN = 8;

    typedef struct {
        int          arrival;
        logic [7:0]  state;
        logic [31:0] c;
        logic [31:0] d;
        bit          at_bist;
    } request_t;

    typedef struct {
        int          issue;
        logic [1:0]  kind;
        logic [7:0]  state;
    } command_t;

    typedef struct {
        int total;
        int loads;
        int software;
        int updates;
    } ahead_t;

    request_t     waiting [$];
    command_t     writing [$];
    int           load_edges [$];
    int           edge_now = 0;
    logic [31:0]  beat0 = '0;
    bit           bist_was_done = 1'b1;
    int           last_software = -1;

    bit           read_at [HISTORY];
    logic [7:0]   read_addr_at [HISTORY];
    logic [127:0] read_data_at [HISTORY];
    bit           write_at [HISTORY];
    logic [7:0]   write_addr_at [HISTORY];
    logic [127:0] write_data_at [HISTORY];
    int           issue_tag [ISSUE_RING];
    logic [1:0]   issue_kind [ISSUE_RING];

    // figures
    int requests = 0;
    int written = 0;
    int rmw_writes = 0;
    int commits = 0;
    int merged_writes = 0;
    int ambiguous = 0;
    int read_to_write = 0;
    int issue_to_write = 0;
    int rmw_histogram [HISTORY];
    int displaced = 0;
    int longest = 0;
    int longest_displaced = 0;
    int longest_wait = 0;
    int worst_slack = -1000000;
    int behind_update = 0;
    int ordinary = 0;
    int ordinary_displaced = 0;
    int longest_ordinary_wait = 0;
    int software_spacing = 1000000;
    ahead_t longest_ahead = '{0, 0, 0, 0};

    // faults
    int over_bound = 0;
    int ordinary_over = 0;
    int unmatched = 0;
    int no_read = 0;
    int wrong_state = 0;
    int stray_write = 0;
    int never_written = 0;
    int too_long = 0;
    int lost = 0;
    int shown = 0;

    // left out
    int in_flight = 0;
    int during_bist = 0;
    int dropped_bist = 0;
    int dropped_reset = 0;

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

    function automatic void show(input string text);
        if (shown < SHOWN) begin
            $display("RMW lane %0d %s", lane_id, text);
            shown++;
        end
    endfunction

    // Count the commands issued from edge first up to edge last - 1
    function automatic ahead_t commands_between(input int first, input int last);
        ahead_t ahead;
        int     slot;
        ahead = '{0, 0, 0, 0};
        for (int e = first; e < last; e++) begin
            slot = ((e % ISSUE_RING) + ISSUE_RING) % ISSUE_RING;
            if (issue_tag[slot] == e) begin
                ahead.total++;
                case (issue_kind[slot])
                    CMD_LOAD: ahead.loads++;
                    CMD_UPDATE: ahead.updates++;
                    default: ahead.software++;
                endcase
            end
        end
        return ahead;
    endfunction

    // Find the closest pair of load requests from edge first to edge last
    function automatic int load_spacing(input int first, input int last);
        int previous;
        int closest;
        previous = -1;
        closest = 1000000;
        foreach (load_edges[i]) begin
            if (load_edges[i] >= first && load_edges[i] <= last) begin
                if (previous >= 0 && load_edges[i] - previous < closest) closest = load_edges[i] - previous;
                previous = load_edges[i];
            end
        end
        return closest;
    endfunction

    task automatic clear_history();
        for (int i = 0; i < HISTORY; i++) begin
            read_at[i] = 0;
            write_at[i] = 0;
        end
    endtask

    initial begin
        clear_history();
        for (int i = 0; i < HISTORY; i++) rmw_histogram[i] = 0;
        for (int i = 0; i < ISSUE_RING; i++) issue_tag[i] = -1;
    end

    // Judge the wait of one update carried by a command issued at edge issue
    task automatic retire(input request_t request, input int issue);
        ahead_t ahead;
        int     wait_edges;
        int     spacing;
        int     cycles;
        wait_edges = issue - request.arrival;
        cycles = edge_now - request.arrival;
        written++;
        if (wait_edges >= ISSUE_RING - 16) begin
            too_long++;
            show($sformatf("state %0d arrival %0d issue %0d: wait of %0d edges too long to count", request.state, request.arrival, issue, wait_edges));
            return;
        end
        ahead = commands_between(request.arrival, issue);
        if (wait_edges > longest_wait) begin
            longest_wait = wait_edges;
            longest_ahead = ahead;
        end
        if (wait_edges - (2 * ahead.total + 1) > worst_slack) worst_slack = wait_edges - (2 * ahead.total + 1);
        if (wait_edges > 2 * ahead.total + 1) begin
            over_bound++;
            show($sformatf("state %0d arrival %0d issue %0d: wait %0d edges behind %0d commands, over the bound of %0d",
                           request.state, request.arrival, issue, wait_edges, ahead.total, 2 * ahead.total + 1));
        end
        if (ahead.total == 0) begin
            if (cycles > longest) longest = cycles;
        end else begin
            displaced++;
            if (ahead.updates != 0) behind_update++;
            if (cycles > longest_displaced) longest_displaced = cycles;
        end

        // allow one load, one software access and one update ahead when load requests are SPACING apart
        spacing = load_spacing(request.arrival - 4, issue);
        if (spacing >= SPACING) begin
            ordinary++;
            if (ahead.total != 0) ordinary_displaced++;
            if (wait_edges > longest_ordinary_wait) longest_ordinary_wait = wait_edges;
            if (ahead.loads > 1 || ahead.software > 1 || ahead.updates > 1) begin
                ordinary_over++;
                show($sformatf("state %0d arrival %0d issue %0d: %0d loads, %0d software and %0d updates ahead with load requests %0d edges apart",
                               request.state, request.arrival, issue, ahead.loads, ahead.software, ahead.updates, spacing));
            end
        end
    endtask

    // Take the write of the oldest command that writes
    task automatic take_write(input logic [7:0] state, input logic [127:0] data);
        command_t     command;
        request_t     candidate [$];
        int           index [$];
        logic [127:0] base;
        logic [31:0]  c;
        logic [31:0]  d;
        int           read_edge;
        int           matched;
        int           match_count;

        if (writing.size() == 0) begin
            stray_write++;
            show($sformatf("write of state %0d at edge %0d with no command", state, edge_now));
            return;
        end
        command = writing.pop_front();
        if (command.state != state) begin
            wrong_state++;
            show($sformatf("write of state %0d at edge %0d for a command of state %0d", state, edge_now, command.state));
            return;
        end
        if (command.kind == CMD_COMMIT) begin
            commits++;
            return;
        end

        // measure the read-modify-write
        read_edge = command.issue + 1;
        if (edge_now - read_edge >= HISTORY || !read_at[read_edge % HISTORY] || read_addr_at[read_edge % HISTORY] != state) begin
            no_read++;
            show($sformatf("update of state %0d issued at edge %0d written at %0d with no read at edge %0d", state, command.issue, edge_now, read_edge));
            return;
        end
        rmw_writes++;
        if (edge_now - read_edge > read_to_write) read_to_write = edge_now - read_edge;
        if (edge_now - command.issue > issue_to_write) issue_to_write = edge_now - command.issue;
        rmw_histogram[edge_now - command.issue]++;

        // take the newest write of the state after the read in place of the read, where the bypass applies
        base = read_data_at[read_edge % HISTORY];
        for (int e = read_edge + 1; e < edge_now; e++) begin
            if (write_at[e % HISTORY] && write_addr_at[e % HISTORY] == state) base = write_data_at[e % HISTORY];
        end

        // find how many of the oldest waiting updates the written word holds
        foreach (waiting[i]) begin
            if (waiting[i].state == state && waiting[i].arrival <= command.issue) begin
                index.push_back(i);
            end
        end
        matched = 0;
        match_count = 0;
        c = '0;
        d = '0;
        for (int k = 1; k <= index.size(); k++) begin
            c = (k == 1) ? waiting[index[0]].c : add_delta(c, waiting[index[k-1]].c);
            d = (k == 1) ? waiting[index[0]].d : add_delta(d, waiting[index[k-1]].d);
            if (apply(base, c, d) == data) begin
                matched = k;
                match_count++;
            end
        end
        if (matched == 0) begin
            unmatched++;
            show($sformatf("update of state %0d issued at edge %0d writes %h, which no set of the %0d waiting deltas gives",
                           state, command.issue, data, index.size()));
            return;
        end
        if (match_count > 1) ambiguous++;
        if (matched > 1) merged_writes++;
        for (int k = matched - 1; k >= 0; k--) begin
            retire(waiting[index[k]], command.issue);
            waiting.delete(index[k]);
        end
    endtask

    always @(posedge clk) begin
        edge_now++;
        if (!rst_n) begin
            dropped_reset += waiting.size();
            waiting.delete();
            writing.delete();
            clear_history();
            bist_was_done = 1'b1;
        end else begin
            // record the SRAM pins, and the data of the previous edge's read
            read_data_at[(edge_now - 1) % HISTORY] = dout;
            read_at[edge_now % HISTORY] = men && ren && !wen;
            read_addr_at[edge_now % HISTORY] = addr;
            write_at[edge_now % HISTORY] = men && wen;
            write_addr_at[edge_now % HISTORY] = addr;
            write_data_at[edge_now % HISTORY] = din;

            // note the command issued one edge ago
            if (cmd_valid) begin
                issue_tag[(edge_now - 1) % ISSUE_RING] = edge_now - 1;
                issue_kind[(edge_now - 1) % ISSUE_RING] = cmd_type;
                if (cmd_type == CMD_UPDATE || cmd_type == CMD_COMMIT) begin
                    writing.push_back('{edge_now - 1, cmd_type, cmd_state});
                end
            end

            // end the oldest command that writes
            if (men && wen) take_write(addr, din);
            while (writing.size() > 0 && edge_now - writing[0].issue >= HISTORY) begin
                never_written++;
                show($sformatf("command of state %0d issued at edge %0d never written", writing[0].state, writing[0].issue));
                void'(writing.pop_front());
            end

            // drop the updates that BIST discards
            if (mbist_start) begin
                foreach (waiting[i]) waiting[i].at_bist = 1'b1;
            end
            if (mbist_done && !bist_was_done) begin
                for (int i = waiting.size() - 1; i >= 0; i--) begin
                    if (waiting[i].at_bist) begin
                        dropped_bist++;
                        waiting.delete(i);
                    end
                end
            end
            bist_was_done = mbist_done;

            // note load and software requests
            if (tune_load) load_edges.push_back(edge_now);
            while (load_edges.size() > 0 && load_edges[0] < edge_now - ISSUE_RING) void'(load_edges.pop_front());
            if (mem_req && mem_lane == lane_id) begin
                if (last_software >= 0 && edge_now - last_software < software_spacing) software_spacing = edge_now - last_software;
                last_software = edge_now;
            end

            // take the update port
            if (upd_valid && !upd_beat) beat0 = upd_data;
            if (upd_valid && upd_beat) begin
                if (mbist_start || !mbist_done) begin
                    during_bist++;
                end else begin
                    waiting.push_back('{edge_now, upd_state, beat0, upd_data, 1'b0});
                    requests++;
                end
            end
        end
    end

    // Report each lane
    final begin
        ahead_t ahead;
        string  spread;
        foreach (waiting[i]) begin
            ahead = commands_between(waiting[i].arrival, edge_now - 4);
            if (waiting[i].at_bist) begin
                dropped_bist++;
            end else if (edge_now - 4 - waiting[i].arrival > 2 * ahead.total + 1) begin
                lost++;
                show($sformatf("update of state %0d from edge %0d never written, %0d commands issued since",
                               waiting[i].state, waiting[i].arrival, ahead.total));
            end else begin
                in_flight++;
            end
        end
        spread = "";
        for (int i = 0; i < HISTORY; i++) begin
            if (rmw_histogram[i] != 0) spread = {spread, $sformatf(" %0d:%0d", i, rmw_histogram[i])};
        end
        $display("RMW lane %0d requests %0d written %0d rmw_writes %0d commits %0d read_to_write %0d issue_to_write %0d longest %0d displaced %0d longest_displaced %0d longest_wait %0d ahead %0d ahead_loads %0d ahead_software %0d ahead_updates %0d behind_update %0d worst_slack %0d ordinary %0d ordinary_displaced %0d longest_ordinary_wait %0d software_spacing %0d merged %0d ambiguous %0d over_bound %0d ordinary_over %0d unmatched %0d no_read %0d wrong_state %0d stray_write %0d never_written %0d too_long %0d lost %0d in_flight %0d during_bist %0d dropped_bist %0d dropped_reset %0d spread%s",
                 lane_id, requests, written, rmw_writes, commits, read_to_write, issue_to_write, longest, displaced, longest_displaced,
                 longest_wait, longest_ahead.total, longest_ahead.loads, longest_ahead.software, longest_ahead.updates, behind_update, worst_slack,
                 ordinary, ordinary_displaced, longest_ordinary_wait, software_spacing, merged_writes, ambiguous,
                 over_bound, ordinary_over, unmatched, no_read, wrong_state, stray_write, never_written, too_long, lost, in_flight,
                 during_bist, dropped_bist, dropped_reset, spread);
    end

endmodule

bind imc_tap_store rmw_monitor u_rmw_monitor (
    .clk         (clk),
    .rst_n       (rst_n),
    .lane_id     (lane_id),
    .tune_load   (tune_load),
    .upd_valid   (upd_valid),
    .upd_beat    (upd_beat),
    .upd_state   (upd_state),
    .upd_data    (upd_data),
    .mem_req     (mem_req),
    .mem_lane    (mem_lane),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .cmd_valid   (cmd_valid_q),
    .cmd_type    (cmd_type_q),
    .cmd_state   (cmd_state_q),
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
    -DFUNCTIONAL --x-initial unique --x-assign unique -j "$jobs" \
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
faults="over_bound ordinary_over unmatched no_read wrong_state stray_write never_written too_long lost"
rmw=0
read_rmw=0
longest=0
longest_displaced=0
longest_wait=0
longest_ordinary=0
worst_slack=-1000000
total=0
total_displaced=0
worst_run=""
for run in $runs; do
    echo "rmw: running $run"
    "$out/obj/Vwarthog_imc_tb" "+test=$run" +period_ns=7.5 > "$out/$run.log" 2>&1
    status=$?
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/$run.log" | tail -1)
    grep -E "^RMW lane [0-9]+ requests " "$out/$run.log" | awk -v faults="$faults" '
        { for (i = 2; i < NF; i += 2) value[$i] = $(i + 1) }
        { lanes++
          requests += value["requests"]; written += value["written"]; displaced += value["displaced"]
          merged += value["merged"]; in_flight += value["in_flight"]; dropped += value["dropped_bist"] + value["dropped_reset"]
          ordinary += value["ordinary_displaced"]; behind += value["behind_update"]
          n = split(faults, name, " ")
          for (k = 1; k <= n; k++) fault += value[name[k]]
          if (value["issue_to_write"] > rmw) { rmw = value["issue_to_write"]; read = value["read_to_write"] }
          if (value["longest"] > longest) longest = value["longest"]
          if (value["longest_displaced"] > late) late = value["longest_displaced"]
          if (lanes == 1 || value["longest_wait"] > wait) {
              wait = value["longest_wait"]
              ahead = value["ahead"] " " value["ahead_loads"] " " value["ahead_software"] " " value["ahead_updates"] }
          if (value["longest_ordinary_wait"] > usual) usual = value["longest_ordinary_wait"]
          if (lanes == 1 || value["worst_slack"] > slack) slack = value["worst_slack"] }
        END { printf "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %s\n", lanes, requests, written, displaced, merged,
                     in_flight, dropped, fault, read, rmw, longest, late, wait, slack, ordinary, usual, behind, ahead }
    ' > "$out/$run.figures"
    read -r lanes requests written displaced merged in_flight dropped fault read cycles late_free late wait slack ordinary usual behind \
        ahead ahead_loads ahead_software ahead_updates < "$out/$run.figures"
    grep -E "^RMW lane [0-9]+ [a-z]" "$out/$run.log" | grep -v " requests " | head -8
    if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
        [ "${lanes:-0}" -eq 4 ] && [ "$fault" -gt 0 ] && fail "run $run did not pass, and $fault updates or writes break the monitor's rules (see $out/$run.log)"
        fail "run $run did not pass (see $out/$run.log)"
    fi
    [ "${lanes:-0}" -eq 4 ] || fail "run $run printed ${lanes:-0} of 4 lane monitors (see $out/$run.log)"
    echo "rmw: $run: $requests updates, $written written ($merged merged writes), $dropped dropped by reset or BIST, $in_flight in flight at the end"
    if [ "$written" -gt 0 ]; then
        echo "rmw: $run: read-modify-write $read cycles from read and $cycles from issue to write; $((written - displaced)) not displaced, longest $late_free cycles from arrival to write"
        echo "rmw: $run: $displaced displaced ($behind behind an update ahead of a commit), longest $late cycles from arrival to write; longest wait $wait edges behind $ahead commands ($ahead_loads loads, $ahead_software software, $ahead_updates updates); worst wait against 2N+1: $slack edges"
        echo "rmw: $run: $ordinary displaced with load requests 12 or more edges apart, longest wait $usual edges"
    fi
    [ "$fault" -eq 0 ] || fail "run $run: $fault updates or writes break the monitor's rules (see the RMW lines in $out/$run.log)"
    total=$((total + written))
    total_displaced=$((total_displaced + displaced))
    [ "$cycles" -gt "$rmw" ] && rmw=$cycles
    [ "$read" -gt "$read_rmw" ] && read_rmw=$read
    [ "$late_free" -gt "$longest" ] && longest=$late_free
    [ "$late" -gt "$longest_displaced" ] && longest_displaced=$late && worst_run=$run
    [ "$wait" -gt "$longest_wait" ] && longest_wait=$wait
    [ "$usual" -gt "$longest_ordinary" ] && longest_ordinary=$usual
    [ "$slack" -gt "$worst_slack" ] && worst_slack=$slack
done

# Judge
[ "$total" -gt 0 ] || fail "no update was written in any run"
echo "rmw: $total updates written, each by a read-modify-write of at most $read_rmw cycles from read and $rmw from issue to write"
echo "rmw: $((total - total_displaced)) not displaced, longest $longest cycles from arrival to write"
echo "rmw: $total_displaced displaced by loads, software accesses or an update ahead of a commit, longest $longest_displaced cycles from arrival to write (run ${worst_run:-none})"
echo "rmw: every wait within 2N+1 edges of the N commands ahead (worst $worst_slack against it); longest wait with load requests 12 or more edges apart $longest_ordinary edges"
echo "FIGURE rmw_read_to_write_cycles $read_rmw"
echo "FIGURE rmw_issue_to_write_cycles $rmw"
echo "FIGURE rmw_request_to_write_cycles $longest"
echo "FIGURE rmw_displaced_request_to_write_cycles $longest_displaced"
echo "FIGURE rmw_displaced_wait_cycles $longest_wait"
[ "$rmw" -le "$limit" ] || fail "longest read-modify-write $rmw cycles from issue to write, over the limit of $limit"
if [ "$judge_displaced" = 1 ] && [ "$longest_displaced" -gt "$limit" ]; then
    fail "longest arrival to write of a displaced update $longest_displaced cycles, over the limit of $limit"
fi
echo "PASS: read-modify-write check, longest $rmw cycles from issue to write (limit $limit), every displaced wait within its bound"
