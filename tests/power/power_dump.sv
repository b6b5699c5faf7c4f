// ============================================================================
// power_dump.sv
// Second top beside the bench, dumps one window
// ============================================================================

`timescale 1ns/1ps

module power_dump;

    real   from_ns;
    real   to_ns;
    string dump_file;

    // The run ends at the window's end, since nothing after it is measured.
    // Without the three plusargs the bench runs to its own end untraced.
    initial begin
        if ($value$plusargs("dump=%s", dump_file)
                && $value$plusargs("from_ns=%f", from_ns)
                && $value$plusargs("to_ns=%f", to_ns)) begin
            $dumpfile(dump_file);
            #(from_ns);
            $dumpvars(0, fme_tb.dut);
            $display("DUMP START %0.3f", $realtime);
            #(to_ns - from_ns);
            $dumpflush;
            $display("DUMP END %0.3f", $realtime);
            $finish;
        end
    end

endmodule
