// Blend lane unit testbench

module lane_tb;

    parameter TOP_WAIT = 2;
    parameter MAX_SLOTS = 65536;

    reg clk = 1'b0;
    reg [2:0] in_op = 3'd0;
    reg [31:0] in_word = 32'd0;
    reg [7:0] in_clip = 8'd0;
    reg [31:0] in_src = 32'd0;
    reg [7:0] in_cov = 8'd0;
    reg [3:0] in_mix = 4'd0;
    reg [3:0] in_compose = 4'd0;
    reg [7:0] in_opacity = 8'd0;
    wire [31:0] out_color_e8;
    wire [7:0] out_cov_e8;
    wire [31:0] out_color_e7;
    wire [7:0] out_cov_e7;

    comp_lane #(.TOP_WAIT(TOP_WAIT)) lane (
        .clk          (clk),
        .in_op        (in_op),
        .in_word      (in_word),
        .in_clip      (in_clip),
        .in_src       (in_src),
        .in_cov       (in_cov),
        .in_mix       (in_mix),
        .in_compose   (in_compose),
        .in_opacity   (in_opacity),
        .out_color_e8 (out_color_e8),
        .out_cov_e8   (out_cov_e8),
        .out_color_e7 (out_color_e7),
        .out_cov_e7   (out_cov_e7)
    );

    always #5 clk = ~clk;

    // Vectors
    reg [1:0] flags [0:MAX_SLOTS-1];
    reg [2:0] op [0:MAX_SLOTS-1];
    reg [31:0] word [0:MAX_SLOTS-1];
    reg [7:0] clip [0:MAX_SLOTS-1];
    reg [31:0] src [0:MAX_SLOTS-1];
    reg [7:0] cov [0:MAX_SLOTS-1];
    reg [3:0] mix [0:MAX_SLOTS-1];
    reg [3:0] compose [0:MAX_SLOTS-1];
    reg [7:0] opacity [0:MAX_SLOTS-1];
    reg [31:0] color [0:MAX_SLOTS-1];
    reg [7:0] coverage [0:MAX_SLOTS-1];

    integer file;
    integer count;
    integer fields;
    integer cycle;
    integer color_checks;
    integer coverage_checks;
    integer errors;
    reg [1023:0] path;

    // Compare one output against the slot that reached it
    task check_color;
        input integer index;
        input [31:0] actual;
        input integer stage;
        begin
            if (index >= 0 && flags[index][0]) begin
                color_checks = color_checks + 1;
                if (actual !== color[index]) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("lane_tb: slot %0d op %0d mix %0d compose %0d at E%0d: color %h, expected %h",
                            index, op[index], mix[index], compose[index], stage, actual, color[index]);
                end
            end
        end
    endtask

    task check_coverage;
        input integer index;
        input [7:0] actual;
        input integer stage;
        begin
            if (index >= 0 && flags[index][1]) begin
                coverage_checks = coverage_checks + 1;
                if (actual !== coverage[index]) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("lane_tb: slot %0d push clip at E%0d: coverage %h, expected %h",
                            index, stage, actual, coverage[index]);
                end
            end
        end
    endtask

    initial begin
        color_checks = 0;
        coverage_checks = 0;
        errors = 0;

        // Read the vectors
        if (!$value$plusargs("vectors=%s", path)) begin
            $display("lane_tb: FAIL, no +vectors file given");
            $finish;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("lane_tb: FAIL, cannot open %0s", path);
            $finish;
        end
        count = 0;
        fields = 11;
        while (fields == 11 && count < MAX_SLOTS) begin
            fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h\n",
                flags[count], op[count], word[count], clip[count], src[count], cov[count],
                mix[count], compose[count], opacity[count], color[count], coverage[count]);
            if (fields == 11)
                count = count + 1;
        end
        $fclose(file);
        $display("lane_tb: TOP_WAIT %0d, %0d slots read", TOP_WAIT, count);

        // Drive one slot a cycle, and check E7 and E8 after each edge
        for (cycle = 0; cycle < count + 8; cycle = cycle + 1) begin
            if (cycle < count) begin
                in_op = op[cycle];
                in_word = word[cycle];
                in_clip = clip[cycle];
                in_src = src[cycle];
                in_cov = cov[cycle];
                in_mix = mix[cycle];
                in_compose = compose[cycle];
                in_opacity = opacity[cycle];
            end else begin
                in_op = 3'd0;
                in_word = $random;
                in_src = $random;
            end
            @(posedge clk);
            #1;
            if (cycle - 6 < count)
                check_color(cycle - 6, out_color_e7, 7);
            if (cycle - 6 < count)
                check_coverage(cycle - 6, out_cov_e7, 7);
            if (cycle - 7 < count)
                check_color(cycle - 7, out_color_e8, 8);
            if (cycle - 7 < count)
                check_coverage(cycle - 7, out_cov_e8, 8);
            if (cycle > 0 && cycle % 5000 == 0)
                $display("lane_tb: %0d cycles, %0d color and %0d coverage checks, %0d errors",
                    cycle, color_checks, coverage_checks, errors);
        end

        // Report
        if (errors == 0 && color_checks > 0 && coverage_checks > 0)
            $display("lane_tb: TOP_WAIT %0d PASS, %0d color and %0d coverage checks",
                TOP_WAIT, color_checks, coverage_checks);
        else
            $display("lane_tb: TOP_WAIT %0d FAIL, %0d errors in %0d color and %0d coverage checks",
                TOP_WAIT, errors, color_checks, coverage_checks);
        $finish;
    end

endmodule
