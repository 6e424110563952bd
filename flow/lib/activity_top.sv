module activity_top;

    schist_ttm_tb bench ();

    // activity from time zero to the bench's finish
    initial begin
        string saif_file;
        if (!$value$plusargs("saif=%s", saif_file))
            saif_file = "workload.saif";
        $dumpfile(saif_file);
        $dumpvars(0, bench.dut);
    end

endmodule
