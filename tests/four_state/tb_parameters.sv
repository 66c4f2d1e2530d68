// Parameters of the Yosys-elaborated modules

module tb_parameters;

    // Compare what the top passes with the values that Yosys elaborated
    initial begin
        if (tb_four_state.dut.u_avg_store.TAPS != 2 || tb_four_state.dut.u_reassembly.TAPS != 2
            || tb_four_state.dut.u_mbist_ctrl.TAPS != 2 || tb_four_state.dut.u_mbist_ctrl.AVG_SRAMS != 3) begin
            $display("four_state: ERROR the top's parameters differ from the elaborated TAPS = 2, AVG_SRAMS = 3");
        end else begin
            $display("four_state: elaborated modules match the top's TAPS = 2, AVG_SRAMS = 3");
        end
    end

endmodule
