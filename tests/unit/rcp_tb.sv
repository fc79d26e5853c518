// Unit testbench of bts_rcp against the model's vectors
`timescale 1ns / 1ps

module rcp_tb;

    localparam int LATENCY = 10;
    localparam int MAX_VECTORS = 1 << 17;

    logic clk;
    logic [31:0] a = '0;
    wire [31:0] result;

    logic [31:0] words [0:2 * MAX_VECTORS];
    string path;
    int count;
    int passed;
    int failed;

    bts_rcp dut (
        .clk(clk),
        .a(a),
        .result(result)
    );

    initial clk = 1'b0;

    always #1 clk = ~clk;

    initial begin
        if (!$value$plusargs("vectors=%s", path)) begin
            path = "tests/cases/fpu/rcp.hex";
        end
        words[0] = '1;
        $readmemh(path, words);
        if ($isunknown(words[0]) || words[0] == '1) begin
            $display("cannot read %s", path);
            $display("0 passed, 1 failed");
            $display("BENCH FAIL");
            $finish;
        end
        count = words[0];
        passed = 0;
        failed = 0;

        // One vector a cycle, each result checked exactly LATENCY cycles after its issue cycle.
        for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
            @(negedge clk);
            if (cycle >= LATENCY) begin
                int index;
                logic [31:0] expected;
                index = cycle - LATENCY;
                expected = words[2 * index + 2];
                if (result === expected) begin
                    passed++;
                end else begin
                    failed++;
                    if (failed <= 20) begin
                        $display("mismatch %0d: rcp(%08x) gave %08x, expected %08x",
                                 index, words[2 * index + 1], result, expected);
                    end
                end
            end
            if (cycle < count) begin
                a = words[2 * cycle + 1];
            end else begin
                a = $urandom;
            end
        end

        // Optional sweep of every significand at exponent 127, checked against the rounding
        // property itself: |2^48 - 2 r F| < F for the significand F and the result significand r.
        if ($test$plusargs("sweep")) begin
            int sweep_passed;
            sweep_passed = 0;
            for (int cycle = 0; cycle < (1 << 23) + LATENCY; cycle++) begin
                @(negedge clk);
                if (cycle >= LATENCY) begin
                    logic [22:0] fraction;
                    longint significand;
                    longint reciprocal;
                    longint error;
                    logic good;
                    fraction = 23'(cycle - LATENCY);
                    significand = 64'(fraction) + (64'd1 << 23);
                    if (fraction == 0) begin
                        good = result[30:0] == 31'h3f800000;
                    end else begin
                        reciprocal = 64'(result[22:0]) + (64'd1 << 23);
                        error = (64'd1 << 48) - 2 * reciprocal * significand;
                        if (error < 0) begin
                            error = -error;
                        end
                        good = result[30:23] == 8'd126 && error < significand;
                    end
                    good = good && result[31] == fraction[0];
                    if (good) begin
                        sweep_passed++;
                    end else begin
                        failed++;
                        if (failed <= 20) begin
                            $display("sweep mismatch: rcp(%08x) gave %08x", {fraction[0], 8'd127, fraction}, result);
                        end
                    end
                end
                if (cycle < (1 << 23)) begin
                    a = {cycle[0], 8'd127, cycle[22:0]};
                end else begin
                    a = $urandom;
                end
            end
            $display("sweep of every significand: %0d passed", sweep_passed);
            passed += sweep_passed;
            count += 1 << 23;
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0 && passed == count && count > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
