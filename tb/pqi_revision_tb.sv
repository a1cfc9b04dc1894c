// The revision wrapper gives each revision that it is built for, bit by
// bit, from its tie cells' models. The design's bench reads the ID itself.
module pqi_revision_tb;

  localparam int VARIANTS = 4;
  localparam logic [VARIANTS-1:0][7:0] REVISIONS = {8'hFF, 8'h5A, 8'hA5, 8'h02};

  logic [VARIANTS-1:0][7:0] revision;
  int errors = 0;

  for (genvar variant = 0; variant < VARIANTS; variant++) begin : g_variant
    pqi_revision #(.REVISION(REVISIONS[variant])) u_revision (
      .revision (revision[variant])
    );
  end

  initial begin
    #1;
    for (int variant = 0; variant < VARIANTS; variant++) begin
      if (revision[variant] !== REVISIONS[variant]) begin
        $error("revision wrapper built for %02h gives %b", REVISIONS[variant], revision[variant]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
