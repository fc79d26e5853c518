// Unit testbench of bts_fma against the model's vectors
`timescale 1ns / 1ps

module fma_tb;

    localparam int LATENCY = 6;
    localparam int MAX_VECTORS = 1 << 17;

    logic clk;
    logic [31:0] a = '0;
    logic [31:0] b = '0;
    logic [31:0] c = '0;
    wire [31:0] result;

    logic [31:0] words [0:4 * MAX_VECTORS];
    string path;
    int count;
    int passed;
    int failed;

    bts_fma dut (
        .clk(clk),
        .a(a),
        .b(b),
        .c(c),
        .result(result)
    );

    initial clk = 1'b0;

    always #1 clk = ~clk;

    initial begin
        if (!$value$plusargs("vectors=%s", path)) begin
            path = "tests/cases/fpu/fma.hex";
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
                expected = words[4 * index + 4];
                if (result === expected) begin
                    passed++;
                end else begin
                    failed++;
                    if (failed <= 20) begin
                        $display("mismatch %0d: fma(%08x, %08x, %08x) gave %08x, expected %08x",
                                 index, words[4 * index + 1], words[4 * index + 2], words[4 * index + 3],
                                 result, expected);
                    end
                end
            end
            if (cycle < count) begin
                a = words[4 * cycle + 1];
                b = words[4 * cycle + 2];
                c = words[4 * cycle + 3];
            end else begin
                a = $urandom;
                b = $urandom;
                c = $urandom;
            end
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
