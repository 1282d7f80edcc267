// Compositor slice testbench

`timescale 1ns/1ps

module comp_slice_tb;

`ifdef COMP_SLICE_LANES
    localparam integer LANES = `COMP_SLICE_LANES;
`else
    localparam integer LANES = 2;
`endif

    localparam integer COMMAND_LIMIT = 16384;
    localparam integer PIXEL_LIMIT = 65536;
    localparam integer BEAT_LIMIT = 16384;
    localparam integer TILE_LIMIT = 4096;
    localparam integer RESET_CYCLES = 12;
    localparam integer LONG_RESET_CYCLES = 3000;
    localparam integer IDLE_LIMIT = 20000;
    localparam integer TAIL_CYCLES = 100;
    localparam integer POP_CYCLES = 128 * 4 / LANES;

    // At two lanes a pixel beat is taken every second cycle
    localparam integer BEAT_SPACING = 4 / LANES - 1;

    // The pixel queue may take a few beats of a span before the sequencer
    // starts it, so the fill rate is timed from the ninth beat of a run.
    localparam integer PREFETCH_BEATS = 8;

    // A pixel stall may exceed the stated cycles of the commands behind it by
    // two cycles of registered ready. An END_TILE that waited for its last
    // write would add about nine.
    localparam integer STALL_SLACK = 2;

    // A TILE_START counts as waiting for its context only when the commands
    // before it have had their stated cycles and this margin, which covers a
    // scoreboard wait of nine cycles and the registered ready.
    localparam integer SETTLE_EDGES = 16;
    localparam integer FIRST_FILL_EDGES = 1;
    localparam integer FIRST_FILL_TIMEOUT = 64;

    // Short tiles are timed from this beat of a tile, after the first tiles
    localparam integer SHORT_TIMED_BEAT = 32;
    localparam integer SHORT_SETTLE_TILES = 4;

    // Error sources
    localparam integer FROM_MAIN = 0;
    localparam integer FROM_PIXELS = 1;
    localparam integer FROM_TILES = 2;
    localparam integer FROM_PORTS = 3;
    localparam integer SOURCES = 4;

    // Ready patterns on tile_
    localparam integer READY_ALWAYS = 0;
    localparam integer READY_RANDOM = 1;
    localparam integer READY_STALL = 2;
    localparam integer READY_TOGGLE = 3;
    localparam integer READY_BOUNDARY = 4;
    localparam integer READY_MIXED = 5;

    // Clock
    real period_ns;
    real half_period_ns;
    reg clk;

    initial begin
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.8417;
        half_period_ns = period_ns / 2.0;
        forever #(half_period_ns) clk = ~clk;
    end

    // Ports
    reg rst_n;
    reg cmd_valid;
    wire cmd_ready;
    reg [63:0] cmd_data;
    reg pix_valid;
    wire pix_ready;
    reg [159:0] pix_data;
    wire tile_valid;
    reg tile_ready;
    wire [127:0] tile_data;
    wire [15:0] tile_index;
    wire tile_status;
    wire tile_last;
    reg scan_en;
    reg [23:0] scan_in;
    wire [23:0] scan_out;

`ifdef COMP_SLICE_LANES
    comp_slice #(.LANES(`COMP_SLICE_LANES)) dut (
`else
    comp_slice dut (
`endif
        .clk(clk),
        .rst_n(rst_n),
        .cmd_valid(cmd_valid),
        .cmd_ready(cmd_ready),
        .cmd_data(cmd_data),
        .pix_valid(pix_valid),
        .pix_ready(pix_ready),
        .pix_data(pix_data),
        .tile_valid(tile_valid),
        .tile_ready(tile_ready),
        .tile_data(tile_data),
        .tile_index(tile_index),
        .tile_status(tile_status),
        .tile_last(tile_last),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Settings
    string case_dir;
    string case_name;
    string next_name;
    string loaded_name;
    string test_name;
    string ready_name;
    integer seed;
    integer gap_percent;
    integer ready_mode;
    integer max_errors;
    integer cycle_limit;

    // Case contents
    reg [31:0] case_counts [0:2];
    reg [63:0] commands [0:COMMAND_LIMIT-1];
    reg [159:0] pixels [0:PIXEL_LIMIT-1];
    reg [147:0] expected [0:BEAT_LIMIT-1];
    integer command_count;
    integer pixel_count;
    integer beat_count;
    integer first_tile_beats;
    integer mid_fill_beat;

    // Per pixel beat: position in a run of full-tile fills (or -1), end of the
    // run, and the stated cycles of the commands before its span (or -1)
    integer run_position [0:PIXEL_LIMIT-1];
    reg run_end [0:PIXEL_LIMIT-1];
    integer stall_budget [0:PIXEL_LIMIT-1];
    integer stall_tile [0:PIXEL_LIMIT-1];

    // Per command: tile opened by a TILE_START (or -1), first beat of a span
    integer command_tile [0:COMMAND_LIMIT-1];
    integer span_beat [0:COMMAND_LIMIT-1];

    // Per tile: its first FILL of two groups or more if that is the tile's
    // first command (or -1), and the stated cycles since the span before
    integer tile_total;
    integer first_fill_candidates;
    integer first_fill_beat [0:TILE_LIMIT-1];
    integer first_fill_group [0:TILE_LIMIT-1];
    integer start_budget [0:TILE_LIMIT-1];

    // Stream of short tiles: the beats that open and close its timing
    integer short_first_beat;
    integer short_last_beat;
    integer short_periods;

    // Episode control, written by the main sequence at falling edges
    integer episode;
    reg source_on;
    reg figure_on;
    integer release_cycle;

    // Progress, written at rising edges
    integer cycle;
    reg [1:0] reset_pipe;
    reg reset_seen;
    integer cmd_index;
    integer pix_index;
    integer beat_index;
    integer command_episode;
    integer pixel_episode;
    integer beat_episode;
    integer command_last_cycle;
    integer pixel_last_cycle;
    integer beat_last_cycle;
    integer command_first_cycle;
    integer pixel_first_cycle;
    integer command_wait;
    integer tiles_checked;
    integer fill_beats;
    integer fill_cycles;
    integer stall_worst;
    integer stall_checked;
    integer stall_skipped;
    integer short_start_cycle;
    integer short_cycles;
    integer start_cycle [0:TILE_LIMIT-1];
    integer drained_cycle [0:TILE_LIMIT-1];
    integer first_fill_count;
    integer first_fill_decisive;
    integer first_fill_worst;

    // Errors
    integer error_count [0:SOURCES-1];
    integer error_first_cycle [0:SOURCES-1];
    string error_first_message [0:SOURCES-1];

    task automatic record_error(input integer source, input string message);
        begin
            if (error_count[source] == 0) begin
                error_first_cycle[source] = cycle;
                error_first_message[source] = message;
            end
            error_count[source] = error_count[source] + 1;
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    function automatic integer total_errors();
        integer source;
        begin
            total_errors = 0;
            for (source = 0; source < SOURCES; source = source + 1)
                total_errors = total_errors + error_count[source];
        end
    endfunction

    function automatic [31:0] next_random(input [31:0] state);
        reg [31:0] x;
        begin
            x = state;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            next_random = x;
        end
    endfunction

    // Close a run of full-tile fills. A run of one fill is a short tile,
    // which has its own figure, so it is left out of the fill rate.
    task automatic close_run(input integer end_beat, input integer length);
        integer position;
        begin
            if (length == 64) begin
                for (position = end_beat - 64; position < end_beat; position = position + 1)
                    run_position[position] = -1;
            end
            else if (length > 0) begin
                run_end[end_beat - 1] = 1'b1;
            end
        end
    endtask

    // Load and analyse a case
    task automatic load_case(input string name);
        integer handle;
        integer command;
        integer beat;
        integer opcode;
        integer first;
        integer count;
        integer tile_open;
        integer depth;
        integer budget;
        integer previous_span;
        integer run_length;
        integer position;
        integer tile;
        integer start_tile;
        integer stream_start;
        integer stream_length;
        integer best_start;
        integer best_length;
        string folder;
        begin
            folder = {case_dir, "/", name};
            handle = $fopen({folder, "/count.hex"}, "r");
            if (handle == 0) begin
                $display("BENCH FAIL case %s not found in %s", name, case_dir);
                stop_bench();
            end
            $fclose(handle);
            $readmemh({folder, "/count.hex"}, case_counts);
            command_count = case_counts[0];
            pixel_count = case_counts[1];
            beat_count = case_counts[2];
            if (command_count > COMMAND_LIMIT || pixel_count > PIXEL_LIMIT || beat_count > BEAT_LIMIT) begin
                $display("BENCH FAIL case %s exceeds the case limits", name);
                stop_bench();
            end
            if (command_count > 0)
                $readmemh({folder, "/cmd.hex"}, commands, 0, command_count - 1);
            if (pixel_count > 0)
                $readmemh({folder, "/pix.hex"}, pixels, 0, pixel_count - 1);
            if (beat_count > 0)
                $readmemh({folder, "/out.hex"}, expected, 0, beat_count - 1);

            // Walk the commands for span bookkeeping
            beat = 0;
            tile_open = 0;
            depth = 0;
            budget = 0;
            previous_span = 0;
            run_length = 0;
            mid_fill_beat = -1;
            tile = 0;
            start_tile = -1;
            first_fill_candidates = 0;
            for (command = 0; command < command_count; command = command + 1) begin
                opcode = {28'd0, commands[command][63:60]};
                command_tile[command] = -1;
                span_beat[command] = beat;
                if (opcode == 3 || opcode == 4) begin
                    first = {26'd0, commands[command][5:0]};
                    count = {25'd0, commands[command][14:8]};
                    if (beat + count > PIXEL_LIMIT) begin
                        $display("BENCH FAIL case %s has more pixel beats than its count", name);
                        stop_bench();
                    end

                    // Close a run unless this is another full-tile fill
                    if (run_length > 0 && !(opcode == 4 && first == 0 && count == 64 && tile_open != 0)) begin
                        close_run(beat, run_length);
                        run_length = 0;
                    end

                    for (position = 0; position < count; position = position + 1) begin
                        run_position[beat + position] = -1;
                        run_end[beat + position] = 1'b0;
                        stall_budget[beat + position] = -1;
                        stall_tile[beat + position] = start_tile;
                        if (opcode == 4 && first == 0 && count == 64 && tile_open != 0)
                            run_position[beat + position] = run_length + position;
                        if (previous_span == 64 && count == 64 && position <= PREFETCH_BEATS)
                            stall_budget[beat + position] = budget;
                        if (mid_fill_beat < 0 && opcode == 4 && position > 0 && beat + position >= pixel_count / 2)
                            mid_fill_beat = beat + position;
                    end
                    if (opcode == 4 && first == 0 && count == 64 && tile_open != 0)
                        run_length = run_length + 64;
                    if (count > 0) begin
                        previous_span = count;
                        budget = 0;
                        start_tile = -1;
                    end
                    beat = beat + count;
                end
                else begin
                    if (run_length > 0) begin
                        close_run(beat, run_length);
                        run_length = 0;
                    end
                    case (opcode)
                        1: begin
                            budget = budget + depth * POP_CYCLES + 1;
                            depth = 0;
                            tile_open = 1;
                            if (tile >= TILE_LIMIT) begin
                                $display("BENCH FAIL case %s has more than %0d tiles", name, TILE_LIMIT);
                                stop_bench();
                            end
                            command_tile[command] = tile;
                            start_tile = tile;
                            start_budget[tile] = budget;
                            first_fill_beat[tile] = -1;
                            first_fill_group[tile] = 0;
                            if (command + 1 < command_count && commands[command + 1][63:60] == 4'd4
                                && commands[command + 1][14:8] >= 7'd2) begin
                                first_fill_beat[tile] = beat;
                                first_fill_group[tile] = {26'd0, commands[command + 1][5:0]};
                                if (tile >= 2)
                                    first_fill_candidates = first_fill_candidates + 1;
                            end
                            tile = tile + 1;
                        end
                        2: begin
                            if (tile_open != 0 && depth < 7)
                                depth = depth + 1;
                            budget = budget + 1;
                        end
                        5: begin
                            if (tile_open != 0 && depth > 0) begin
                                depth = depth - 1;
                                budget = budget + POP_CYCLES;
                            end
                            else begin
                                budget = budget + 1;
                            end
                        end
                        7: begin
                            budget = budget + depth * POP_CYCLES;
                            depth = 0;
                            tile_open = 0;
                        end
                        default: begin
                            budget = budget + 1;
                        end
                    endcase
                end
            end
            close_run(beat, run_length);
            tile_total = tile;
            if (beat != pixel_count) begin
                $display("BENCH FAIL case %s: its spans take %0d pixel beats, its count says %0d", name, beat, pixel_count);
                stop_bench();
            end
            if (mid_fill_beat < 0)
                mid_fill_beat = pixel_count / 2;

            // Find the longest stream of tiles that hold one full-tile fill
            best_start = 0;
            best_length = 0;
            stream_start = 0;
            stream_length = 0;
            for (command = 0; command + 2 < command_count; command = command + 1) begin
                if (commands[command][63:60] == 4'd1 && commands[command + 1][63:60] == 4'd4
                    && commands[command + 1][5:0] == 6'd0 && commands[command + 1][14:8] == 7'd64
                    && commands[command + 2][63:60] == 4'd7) begin
                    if (stream_length == 0 || command != stream_start + 3 * stream_length) begin
                        stream_start = command;
                        stream_length = 0;
                    end
                    stream_length = stream_length + 1;
                    if (stream_length > best_length) begin
                        best_start = stream_start;
                        best_length = stream_length;
                    end
                end
            end
            short_first_beat = -1;
            short_last_beat = -1;
            short_periods = 0;
            if (best_length >= SHORT_SETTLE_TILES + 2) begin
                short_first_beat = span_beat[best_start + 3 * SHORT_SETTLE_TILES + 1] + SHORT_TIMED_BEAT;
                short_last_beat = span_beat[best_start + 3 * (best_length - 1) + 1] + SHORT_TIMED_BEAT;
                short_periods = best_length - 1 - SHORT_SETTLE_TILES;
            end

            // Clear the per-tile edges of the last episode
            for (tile = 0; tile < TILE_LIMIT; tile = tile + 1) begin
                start_cycle[tile] = -1;
                drained_cycle[tile] = -1;
            end

            // Find the end of the first tile
            first_tile_beats = beat_count;
            for (beat = beat_count - 1; beat >= 0; beat = beat - 1) begin
                if (expected[beat][145])
                    first_tile_beats = beat + 1;
            end

            loaded_name = name;
            $display("case %s loaded: %0d commands, %0d pixel beats, %0d tile beats, first tile %0d beats",
                     name, command_count, pixel_count, beat_count, first_tile_beats);
            if (short_periods > 0)
                $display("case %s has a stream of %0d short tiles, timed from pixel beat %0d to %0d",
                         name, best_length, short_first_beat, short_last_beat);
        end
    endtask

    // Start a new episode, at a falling edge
    task automatic start_case(input string name);
        begin
            load_case(name);
            episode = episode + 1;
            source_on = 1'b1;
        end
    endtask

    // Reset from time zero, with the case's valids raised while in reset
    task automatic first_reset(input integer length, input string name);
        begin
            rst_n = 1'b0;
            repeat (2) @(negedge clk);
            start_case(name);
            repeat (length - 2) @(negedge clk);
            rst_n = 1'b1;
            release_cycle = cycle + 2;
            $display("reset released at cycle %0d after %0d cycles, block leaves reset at cycle %0d", cycle, length, release_cycle);
        end
    endtask

    // Pulse rst_n in mid-traffic and flush the sources into the next case
    task automatic pulse_reset(input integer length, input string name);
        begin
            @(negedge clk);
            $display("reset asserted at cycle %0d for %0d cycles: %0d of %0d commands, %0d of %0d pixel beats, %0d of %0d tile beats of %s taken",
                     cycle, length, cmd_index, command_count, pix_index, pixel_count, beat_index, beat_count, loaded_name);
            rst_n = 1'b0;
            repeat (2) @(negedge clk);
            $display("block in reset at cycle %0d with %0d tile beats of %s checked", cycle, beat_index, loaded_name);
            start_case(name);
            repeat (length - 2) @(negedge clk);
            rst_n = 1'b1;
            release_cycle = cycle + 2;
        end
    endtask

    // Wait for the whole case, then watch tile_ for a while
    task automatic finish_case;
        begin
            while (cmd_index < command_count || pix_index < pixel_count || beat_index < beat_count)
                @(negedge clk);
            repeat (TAIL_CYCLES) @(negedge clk);
            $display("case %s done at cycle %0d: %0d commands, %0d pixel beats, %0d tile beats in %0d tiles checked",
                     loaded_name, cycle, cmd_index, pix_index, beat_index, tiles_checked);
            $display("first command taken %0d cycles and first pixel beat %0d cycles after reset ended",
                     command_first_cycle - release_cycle, pixel_first_cycle - release_cycle);
        end
    endtask

    // Main sequence
    initial begin : main
        integer source;
        integer offset;
        integer drain_start;
        real figure;

        rst_n = 1'b0;
        cmd_valid = 1'b0;
        cmd_data = 64'd0;
        pix_valid = 1'b0;
        pix_data = 160'd0;
        tile_ready = 1'b0;
        scan_en = 1'b0;
        scan_in = 24'd0;
        episode = 0;
        source_on = 1'b0;
        figure_on = 1'b0;
        release_cycle = 0;
        cycle = 0;
        reset_pipe = 2'b00;
        reset_seen = 1'b0;
        cmd_index = 0;
        pix_index = 0;
        beat_index = 0;
        command_episode = 0;
        pixel_episode = 0;
        beat_episode = 0;
        command_last_cycle = 0;
        pixel_last_cycle = 0;
        beat_last_cycle = 0;
        command_first_cycle = 0;
        pixel_first_cycle = 0;
        command_wait = 0;
        tiles_checked = 0;
        fill_beats = 0;
        fill_cycles = 0;
        stall_worst = 0;
        stall_checked = 0;
        stall_skipped = 0;
        short_start_cycle = -1;
        short_cycles = 0;
        command_count = 0;
        pixel_count = 0;
        beat_count = 0;
        for (source = 0; source < SOURCES; source = source + 1) begin
            error_count[source] = 0;
            error_first_cycle[source] = 0;
        end

        // Read the run's settings
        if (!$value$plusargs("cases=%s", case_dir))
            case_dir = "tests/cases";
        if (!$value$plusargs("case=%s", case_name))
            case_name = "short";
        if (!$value$plusargs("next=%s", next_name))
            next_name = "short";
        if (!$value$plusargs("test=%s", test_name))
            test_name = "case";
        if (!$value$plusargs("ready=%s", ready_name))
            ready_name = "always";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("gap=%d", gap_percent))
            gap_percent = 0;
        if (!$value$plusargs("max_errors=%d", max_errors))
            max_errors = 10;
        if (!$value$plusargs("max_cycles=%d", cycle_limit))
            cycle_limit = 2000000;
        if (ready_name == "always")
            ready_mode = READY_ALWAYS;
        else if (ready_name == "random")
            ready_mode = READY_RANDOM;
        else if (ready_name == "stall")
            ready_mode = READY_STALL;
        else if (ready_name == "toggle")
            ready_mode = READY_TOGGLE;
        else if (ready_name == "boundary")
            ready_mode = READY_BOUNDARY;
        else if (ready_name == "mixed")
            ready_mode = READY_MIXED;
        else begin
            $display("BENCH FAIL unknown ready pattern %s", ready_name);
            stop_bench();
        end
        figure_on = (test_name == "case" && gap_percent == 0 && ready_mode == READY_ALWAYS);
        $display("bench: test %s, case %s, next %s, lanes %0d, seed %0d, gap %0d%%, ready %s, period %0.4f ns",
                 test_name, case_name, next_name, LANES, seed, gap_percent, ready_name, period_ns);

        // Run the test
        if (test_name == "case") begin
            first_reset(RESET_CYCLES, case_name);
            finish_case();
        end
        else if (test_name == "reset_fill") begin
            first_reset(RESET_CYCLES, case_name);
            while (pix_index < mid_fill_beat)
                @(negedge clk);
            $display("pulsing reset in a fill at pixel beat %0d", pix_index);
            pulse_reset(RESET_CYCLES, next_name);
            finish_case();
        end
        else if (test_name == "reset_long") begin
            first_reset(RESET_CYCLES, case_name);
            while (pix_index < pixel_count / 3)
                @(negedge clk);
            pulse_reset(LONG_RESET_CYCLES, next_name);
            finish_case();
        end
        else if (test_name == "reset_drain") begin
            // Time the first drain, then restart the case and reset it at
            // every cycle from just before that drain to just after it. The
            // sources run without gaps here, so each restart repeats it.
            first_reset(RESET_CYCLES, case_name);
            while (tile_valid !== 1'b1)
                @(negedge clk);
            drain_start = cycle - release_cycle;
            $display("first tile_valid %0d cycles after reset ended", drain_start);
            for (offset = -3; offset <= first_tile_beats + 3; offset = offset + 1) begin
                pulse_reset(RESET_CYCLES, case_name);
                while (cycle < release_cycle + drain_start + offset)
                    @(negedge clk);
                $display("drain offset %0d", offset);
            end
            pulse_reset(RESET_CYCLES, case_name);
            finish_case();
            pulse_reset(RESET_CYCLES, next_name);
            finish_case();
        end
        else begin
            $display("BENCH FAIL unknown test %s", test_name);
            stop_bench();
        end

        // Report
        $display("FIGURE cycles %0d", cycle);
        if (figure_on) begin
            if (fill_cycles == 0) begin
                $display("no run of full-tile fills to time in %s", loaded_name);
            end
            else begin
                figure = (fill_beats * 4.0 / LANES) / fill_cycles;
                $display("full-tile fills: %0d beats in %0d cycles after the first %0d beats of each run",
                         fill_beats, fill_cycles, PREFETCH_BEATS);
                $display("FIGURE fill_pixels_per_lane_cycle %0.4f", figure);
                if (figure < 1.0)
                    record_error(FROM_MAIN, $sformatf("fill rate %0.4f pixels per lane per cycle is below 1.0", figure));
            end
            $display("pixel stalls between full spans: %0d checked, longest excess over the stated cycles %0d",
                     stall_checked, stall_worst);
            if (stall_skipped > 0)
                $display("pixel stalls behind a TILE_START that waited for its context: %0d, left to the first-fill check",
                         stall_skipped);

            // Report the short-tile rate
            if (short_periods > 0 && short_cycles > 0) begin
                figure = (short_periods * 64 * 4.0 / LANES) / short_cycles;
                $display("short tiles: %0d tiles of one full-tile fill in %0d cycles, from beat %0d of the tile",
                         short_periods, short_cycles, SHORT_TIMED_BEAT);
                $display("FIGURE short_tile_pixels_per_lane_cycle %0.4f", figure);
                if (LANES == 2 && figure < 1.0)
                    record_error(FROM_MAIN, $sformatf("short-tile rate %0.4f pixels per lane per cycle is below 1.0", figure));
            end
            else if (short_periods > 0) begin
                record_error(FROM_MAIN, $sformatf("stream of short tiles in %s was not timed", loaded_name));
            end
        end

        // Report the edges from TILE_START to the first fill
        if (first_fill_count > 0) begin
            $display("first fills after a wait for a context: %0d measured, %0d with the phase matched one edge after TILE_START",
                     first_fill_count, first_fill_decisive);
            $display("FIGURE tile_start_to_fill_edges %0d", first_fill_worst);
        end
        else begin
            $display("first fills after a wait for a context: none measured");
            if (figure_on && first_fill_candidates > 0)
                record_error(FROM_MAIN, $sformatf("no first fill after a wait for a context measured in %s", loaded_name));
        end
        if (total_errors() > 0) begin
            fail_bench();
        end
        else begin
            $display("BENCH PASS");
            $finish;
        end
    end

    // End the simulation and let no later line follow the verdict
    task automatic stop_bench;
        begin
            $finish;
            wait (1'b0);
        end
    endtask

    task automatic fail_bench;
        integer source;
        integer first;
        begin
            first = 0;
            for (source = 1; source < SOURCES; source = source + 1) begin
                if (error_count[source] > 0 && (error_count[first] == 0 || error_first_cycle[source] < error_first_cycle[first]))
                    first = source;
            end
            $display("BENCH FAIL %0d errors, the first at cycle %0d: %s",
                     total_errors(), error_first_cycle[first], error_first_message[first]);
            stop_bench();
        end
    endtask

    // Stop on too many errors, on no progress and on the cycle limit
    always @(negedge clk) begin : watchdog
        integer latest;
        latest = command_last_cycle;
        if (pixel_last_cycle > latest)
            latest = pixel_last_cycle;
        if (beat_last_cycle > latest)
            latest = beat_last_cycle;
        if (release_cycle > latest)
            latest = release_cycle;
        if (total_errors() >= max_errors)
            fail_bench();
        if (source_on && cycle - latest > IDLE_LIMIT) begin
            $display("BENCH FAIL watchdog: no transfer for %0d cycles at cycle %0d, %0d of %0d commands, %0d of %0d pixel beats, %0d of %0d tile beats of %s",
                     IDLE_LIMIT, cycle, cmd_index, command_count, pix_index, pixel_count, beat_index, beat_count, loaded_name);
            stop_bench();
        end
        if (cycle > cycle_limit) begin
            $display("BENCH FAIL watchdog: cycle limit %0d reached", cycle_limit);
            stop_bench();
        end
    end

    // Reset window, unknowns and the hold rule on tile_
    reg held_valid;
    reg held_ready;
    reg [145:0] held_payload;

    initial begin
        held_valid = 1'b0;
        held_ready = 1'b0;
        held_payload = 146'd0;
    end

    always @(posedge clk) begin : port_check
        cycle <= cycle + 1;
        reset_pipe <= {reset_pipe[0], ~rst_n};
        if (reset_pipe[1]) begin
            reset_seen <= 1'b1;
            if (cmd_ready !== 1'b0 || pix_ready !== 1'b0 || tile_valid !== 1'b0)
                record_error(FROM_PORTS, $sformatf("in reset: cmd_ready %b, pix_ready %b, tile_valid %b",
                                                   cmd_ready, pix_ready, tile_valid));
        end
        else if (reset_seen) begin
            if ((^{cmd_ready, pix_ready, tile_valid}) === 1'bx)
                record_error(FROM_PORTS, $sformatf("unknown control output: cmd_ready %b, pix_ready %b, tile_valid %b",
                                                   cmd_ready, pix_ready, tile_valid));
            if (tile_valid === 1'b1 && (^{tile_last, tile_status, tile_index, tile_data}) === 1'bx)
                record_error(FROM_PORTS, "unknown bit on tile_ while tile_valid is high");
            if (held_valid && !held_ready) begin
                if (tile_valid !== 1'b1)
                    record_error(FROM_PORTS, "tile_valid fell before its beat was accepted");
                else if ({tile_last, tile_status, tile_index, tile_data} !== held_payload)
                    record_error(FROM_PORTS, "tile_ changed while tile_valid waited for tile_ready");
            end
        end
        held_valid <= (tile_valid === 1'b1);
        held_ready <= (tile_ready === 1'b1);
        held_payload <= {tile_last, tile_status, tile_index, tile_data};
    end

    // Command source
    reg [31:0] command_random;

    always @(posedge clk) begin : command_source
        integer next;
        reg taken;
        reg pending;
        taken = (cmd_valid === 1'b1) && (cmd_ready === 1'b1);
        if (episode == 0) begin
            next = 0;
            pending = 1'b0;
        end
        else if (command_episode != episode) begin
            command_episode <= episode;
            command_random = seed * 32'h9e3779b9 + 32'h1;
            next = 0;
            pending = 1'b0;
            command_wait <= 0;
        end
        else begin
            next = cmd_index + (taken ? 1 : 0);
            pending = cmd_valid && !taken;
            if (taken) begin
                command_last_cycle <= cycle;
                if (cmd_index == 0)
                    command_first_cycle <= cycle;
            end
            command_wait <= (cmd_valid && !taken) ? command_wait + 1 : 0;
        end
        cmd_index <= next;
        command_random = next_random(command_random);
        if (source_on && next < command_count && (pending || (command_random % 100) >= gap_percent)) begin
            cmd_valid <= 1'b1;
            cmd_data <= commands[next];
        end
        else begin
            cmd_valid <= 1'b0;
        end
    end

    // Pixel source, fill rate and stalls
    reg [31:0] pixel_random;
    integer run_start_cycle;
    integer stall_length;

    always @(posedge clk) begin : pixel_source
        integer next;
        integer excess;
        reg waited;
        reg taken;
        reg pending;
        taken = (pix_valid === 1'b1) && (pix_ready === 1'b1);
        if (episode == 0) begin
            next = 0;
            pending = 1'b0;
        end
        else if (pixel_episode != episode) begin
            pixel_episode <= episode;
            pixel_random = seed * 32'h85ebca6b + 32'h2;
            next = 0;
            pending = 1'b0;
            stall_length = 0;
            short_start_cycle = -1;
        end
        else begin
            next = pix_index + (taken ? 1 : 0);
            pending = pix_valid && !taken;
            if (taken) begin
                pixel_last_cycle <= cycle;
                if (pix_index == 0)
                    pixel_first_cycle <= cycle;

                // Time runs of full-tile fills
                if (run_position[pix_index] == PREFETCH_BEATS)
                    run_start_cycle = cycle;
                if (run_end[pix_index] && run_position[pix_index] > PREFETCH_BEATS) begin
                    fill_beats <= fill_beats + run_position[pix_index] - PREFETCH_BEATS;
                    fill_cycles <= fill_cycles + cycle - run_start_cycle;
                end

                // Time the stream of short tiles
                if (pix_index == short_first_beat)
                    short_start_cycle = cycle;
                if (pix_index == short_last_beat && short_start_cycle >= 0)
                    short_cycles <= cycle - short_start_cycle;

                // A wait for a context is not among the stated cycles of a
                // TILE_START, so a stall that it may have lengthened is skipped.
                waited = stall_tile[pix_index] >= 2;
                if (waited)
                    waited = drained_cycle[stall_tile[pix_index] - 2] < 0
                             || drained_cycle[stall_tile[pix_index] - 2] >= pixel_last_cycle;
                if (figure_on && stall_length > BEAT_SPACING && stall_budget[pix_index] >= 0 && waited)
                    stall_skipped <= stall_skipped + 1;

                // Hold stalls between full spans to the stated command cycles
                if (figure_on && stall_length > BEAT_SPACING && stall_budget[pix_index] >= 0 && !waited) begin
                    excess = stall_length - stall_budget[pix_index] - BEAT_SPACING;
                    stall_checked <= stall_checked + 1;
                    if (excess > stall_worst)
                        stall_worst <= excess;
                    if (stall_budget[pix_index] > 0)
                        $display("pixel stall of %0d cycles before beat %0d, %0d stated for the commands before its span",
                                 stall_length, pix_index, stall_budget[pix_index]);
                    if (excess > STALL_SLACK)
                        record_error(FROM_PIXELS, $sformatf("pixel stall of %0d cycles before beat %0d, only %0d stated for the commands before its span",
                                                            stall_length, pix_index, stall_budget[pix_index]));
                end
                stall_length = 0;
            end
            else if (pix_valid) begin
                stall_length = stall_length + 1;
            end
        end
        pix_index <= next;
        pixel_random = next_random(pixel_random);
        if (source_on && next < pixel_count && (pending || (pixel_random % 100) >= gap_percent)) begin
            pix_valid <= 1'b1;
            pix_data <= pixels[next];
        end
        else begin
            pix_valid <= 1'b0;
        end
    end

    // Tile sink and its ready patterns
    reg [31:0] tile_random;
    integer beat_in_tile;
    integer stall_left;
    integer hold_cycles;
    integer held_tile;
    reg extra_reported;

    always @(posedge clk) begin : tile_sink
        integer next;
        integer mode;
        reg taken;
        reg [147:0] got;
        reg [147:0] want;
        reg ready;
        taken = (tile_valid === 1'b1) && (tile_ready === 1'b1);
        if (episode == 0) begin
            next = 0;
        end
        else if (beat_episode != episode) begin
            beat_episode <= episode;
            tile_random = seed * 32'hc2b2ae35 + 32'h3;
            next = 0;
            tiles_checked <= 0;
            beat_in_tile = 0;
            stall_left = 0;
            hold_cycles = 0;
            held_tile = -1;
            extra_reported = 1'b0;
        end
        else begin
            next = beat_index;
            if (taken) begin
                beat_last_cycle <= cycle;
                got = {2'b00, tile_last, tile_status, tile_index, tile_data};
                if (beat_index >= beat_count) begin
                    record_error(FROM_TILES, $sformatf("tile beat %0d accepted after the %0d expected beats of %s",
                                                       beat_index, beat_count, loaded_name));
                end
                else begin
                    want = expected[beat_index];
                    if (got !== want)
                        record_error(FROM_TILES, $sformatf("%s beat %0d (tile %0d, beat %0d of the tile): expected last %b status %b index %h data %h, got last %b status %b index %h data %h",
                                                           loaded_name, beat_index, tiles_checked, beat_in_tile,
                                                           want[145], want[144], want[143:128], want[127:0],
                                                           got[145], got[144], got[143:128], got[127:0]));
                end
                next = beat_index + 1;
                beat_in_tile = beat_in_tile + 1;
                if (tile_last === 1'b1) begin
                    if ((tiles_checked + 1) % 16 == 0 || next == beat_count)
                        $display("tile %0d of %s checked at cycle %0d, %0d beats so far", tiles_checked + 1, loaded_name, cycle, next);
                    tiles_checked <= tiles_checked + 1;
                    beat_in_tile = 0;
                end
            end
            else if (tile_valid === 1'b1 && beat_index >= beat_count && !extra_reported && reset_pipe[1] == 1'b0) begin
                record_error(FROM_TILES, $sformatf("tile_valid raised after the %0d expected beats of %s", beat_count, loaded_name));
                extra_reported = 1'b1;
            end
        end
        beat_index <= next;

        // Pick the next tile_ready
        if (episode == 0)
            tile_random = 32'h1;
        tile_random = next_random(tile_random);
        mode = ready_mode;
        if (ready_mode == READY_MIXED)
            mode = (tiles_checked + (taken && tile_last === 1'b1 ? 1 : 0)) % 5;
        if (episode == 0)
            mode = READY_ALWAYS;
        case (mode)
            READY_ALWAYS: ready = 1'b1;
            READY_RANDOM: ready = (tile_random % 100) < 60;
            READY_STALL: begin
                if (stall_left > 0) begin
                    stall_left = stall_left - 1;
                    ready = 1'b0;
                end
                else if ((tile_random % 300) == 0) begin
                    stall_left = 200 + (tile_random >> 8) % 1500;
                    ready = 1'b0;
                end
                else begin
                    ready = (tile_random % 100) < 90;
                end
            end
            READY_TOGGLE: ready = !tile_ready;
            default: begin
                // Hold tile_ready low over the end of a tile until the
                // command port has stalled for a while, so that the next
                // TILE_START waits for a context.
                if (hold_cycles > 0) begin
                    hold_cycles = hold_cycles + 1;
                    ready = 1'b0;
                    if (command_wait >= 200 || hold_cycles >= 4000) begin
                        hold_cycles = 0;
                        ready = 1'b1;
                    end
                end
                else if (next + 1 < beat_count && expected[next + 1][145] && held_tile != next) begin
                    held_tile = next;
                    hold_cycles = 1;
                    ready = 1'b0;
                end
                else begin
                    ready = (tile_random % 100) < 80;
                end
            end
        endcase
        tile_ready <= ready;
    end

    // First fill after a wait for a context
    integer pending_tile;
    integer freed_cycle;

    // Clear the counts here. Verilator 5.046 read them as zero at the report
    // when the main sequence cleared them.
    initial begin
        pending_tile = -1;
        first_fill_count = 0;
        first_fill_decisive = 0;
        first_fill_worst = 0;
    end

    always @(posedge clk) begin : first_fill
        integer tile;
        integer edges;
        integer needed;
        integer candidate;
        integer wait_edges;
        integer found;
        integer found_wait;
        reg live;
        live = episode != 0 && command_episode == episode && pixel_episode == episode && beat_episode == episode
               && rst_n === 1'b1 && reset_pipe == 2'b00 && cycle >= release_cycle;
        if (!live)
            pending_tile = -1;

        // Note the edges at which each TILE_START is accepted
        if (live && cmd_valid === 1'b1 && cmd_ready === 1'b1 && cmd_index < command_count && command_tile[cmd_index] >= 0)
            start_cycle[command_tile[cmd_index]] = cycle;

        // Resolve a pending fill when pix_ready is first seen high, in the
        // cycle that began at edge cycle - 1 = F + 2 + N + W. The phase
        // alternates, so N = 1 with a wait and N = 2 without one give the same
        // edge, and the smallest N of at least 1 that fits is taken.
        if (pending_tile >= 0 && pix_ready === 1'b1) begin
            edges = cycle - 1 - freed_cycle - 2;
            needed = (LANES == 2) ? 0 : first_fill_group[pending_tile] % 2;
            found = -1;
            found_wait = 0;
            for (candidate = 1; candidate <= edges && found < 0; candidate = candidate + 1) begin
                wait_edges = (((freed_cycle + 2 + candidate - release_cycle) % 2) != needed) ? 1 : 0;
                if (candidate + wait_edges == edges) begin
                    found = candidate;
                    found_wait = wait_edges;
                end
            end
            if (found < 0) begin
                record_error(FROM_PIXELS, $sformatf("first fill of tile %0d: context freed at cycle %0d, pix_ready high from cycle %0d, F + 2 + %0d fits no N of at least 1 with the phase",
                                                    pending_tile, freed_cycle, cycle - 1, edges));
                found = edges;
            end
            first_fill_count <= first_fill_count + 1;
            if (((freed_cycle + 3 - release_cycle) % 2) == needed)
                first_fill_decisive <= first_fill_decisive + 1;
            if (found > first_fill_worst)
                first_fill_worst <= found;
            $display("first fill of tile %0d: context freed at cycle %0d, pix_ready high from cycle %0d, N = %0d, W = %0d",
                     pending_tile, freed_cycle, cycle - 1, found, found_wait);
            if (found > FIRST_FILL_EDGES)
                record_error(FROM_PIXELS, $sformatf("first fill of tile %0d: N = %0d edges from TILE_START to the first read, at most %0d allowed (context freed at cycle %0d, pix_ready high from cycle %0d)",
                                                    pending_tile, found, FIRST_FILL_EDGES, freed_cycle, cycle - 1));
            pending_tile = -1;
        end
        else if (pending_tile >= 0 && cycle - freed_cycle > FIRST_FILL_TIMEOUT) begin
            record_error(FROM_PIXELS, $sformatf("first fill of tile %0d: pix_ready still low %0d cycles after its context was freed at cycle %0d",
                                                pending_tile, FIRST_FILL_TIMEOUT, freed_cycle));
            pending_tile = -1;
        end

        // Look for a TILE_START that waits for the freed context, with two
        // beats of its first fill in the pixel queue
        if (live && tile_valid === 1'b1 && tile_ready === 1'b1 && tile_last === 1'b1 && tiles_checked < TILE_LIMIT) begin
            drained_cycle[tiles_checked] = cycle;
            tile = tiles_checked + 2;
            if (tile < tile_total && first_fill_beat[tile] >= 0 && start_cycle[tile] >= 0
                && pix_index == first_fill_beat[tile] + 2 && pix_ready === 1'b0
                && cycle >= start_cycle[tile] + SETTLE_EDGES
                && cycle >= pixel_last_cycle + start_budget[tile] + SETTLE_EDGES) begin
                pending_tile = tile;
                freed_cycle = cycle;
            end
        end
    end

endmodule
