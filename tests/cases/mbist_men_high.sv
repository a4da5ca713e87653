// Core 2's functional LLR memory enable, held high across the MBIST entry.
module mbist_men_high;

  initial begin
    if ($test$plusargs("men_high")) begin
      wait (tb_mbist.pins_armed);
      force tb_mbist.u_cluster.u_core2.llr_men = 1'b1;
      @(posedge tb_mbist.u_cluster.u_core2.ram_bist_en[0]);
      repeat (2) @(posedge tb_mbist.clk);
      release tb_mbist.u_cluster.u_core2.llr_men;
      $display("MEN_HIGH released at %0t", $time);
    end
  end

endmodule

bind tb_mbist mbist_men_high u_men_high ();
