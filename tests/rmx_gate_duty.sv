// the cycles in which each clock gate passes its clock, counted on the rtl
// under the testbench's workload and written per level in the layout's flat
// names

package rmx_gate_duty_pkg;

  longint cycles[string];
  longint passing[string];
  longint unknown[string];
  longint edges[string];

endpackage

// bound into every rmx_icg
module rmx_gate_duty_probe (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  string gate;

  initial begin
    gate = $sformatf("%m");
    rmx_gate_duty_pkg::cycles[gate] = 0;
    rmx_gate_duty_pkg::passing[gate] = 0;
    rmx_gate_duty_pkg::unknown[gate] = 0;
    rmx_gate_duty_pkg::edges[gate] = 0;
  end

  // the enable is sampled before the edge's own updates, as the cell's
  // latch holds it; an unknown enable counts as passing
  always @(posedge clk) begin
    rmx_gate_duty_pkg::cycles[gate]++;
    if (enable === 1'b1 || test_enable === 1'b1) begin
      rmx_gate_duty_pkg::passing[gate]++;
    end
    else if (!(enable === 1'b0 && test_enable === 1'b0)) begin
      rmx_gate_duty_pkg::passing[gate]++;
      rmx_gate_duty_pkg::unknown[gate]++;
    end
  end

  // the cell's own output, as a cross-check of the sampled enable
  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) begin
      rmx_gate_duty_pkg::edges[gate]++;
    end
  end

endmodule

// bound once into the top; writes both files when the run ends
module rmx_gate_duty_writer;

  localparam string WRITER = ".u_gate_duty_writer";
  localparam string PARTITION = "u_lane_b.";
  localparam string PROBE = ".u_duty";
  localparam string CELL = ".u_cell";

  final begin
    string top_file;
    string lane_file;
    string top_scope;
    int files [2];
    int counts [2];
    int faults;
    longint most_cycles;
    longint most_unknown;

    top_scope = $sformatf("%m");
    top_scope = top_scope.substr(0, top_scope.len() - WRITER.len() - 1);
    faults = 0;
    most_cycles = 0;
    most_unknown = 0;
    counts[0] = 0;
    counts[1] = 0;
    files[0] = 0;
    files[1] = 0;

    if (!$value$plusargs("gate_duty_top=%s", top_file) || !$value$plusargs("gate_duty_lane_b=%s", lane_file)) begin
      $display("FAIL  gate duty: +gate_duty_top=FILE and +gate_duty_lane_b=FILE are both needed");
      faults++;
    end
    else begin
      files[0] = $fopen(top_file, "w");
      files[1] = $fopen(lane_file, "w");
      if (files[0] == 0 || files[1] == 0) begin
        $display("FAIL  gate duty: %s or %s could not be written", top_file, lane_file);
        faults++;
      end
    end

    if (faults == 0) begin
      foreach (files[level]) begin
        $fdisplay(files[level], "# clock gate, share of clk cycles in which it passes the clock, workload run of the rtl");
      end
      foreach (rmx_gate_duty_pkg::cycles[gate]) begin
        string name;
        int level;
        longint cycles;
        longint passing;
        longint unknown;
        longint edges;

        cycles = rmx_gate_duty_pkg::cycles[gate];
        passing = rmx_gate_duty_pkg::passing[gate];
        unknown = rmx_gate_duty_pkg::unknown[gate];
        edges = rmx_gate_duty_pkg::edges[gate];

        // instance path below the top, without the probe
        if (gate.len() <= top_scope.len() + PROBE.len() + 1 || gate.substr(0, top_scope.len()) != {top_scope, "."} ||
            gate.substr(gate.len() - PROBE.len(), gate.len() - 1) != PROBE) begin
          $display("FAIL  gate duty: %s lies outside %s", gate, top_scope);
          faults++;
          continue;
        end
        name = gate.substr(top_scope.len() + 1, gate.len() - PROBE.len() - 1);

        // the partition's netlist names its cells from below its own instance
        level = 0;
        if (name.len() > PARTITION.len() && name.substr(0, PARTITION.len() - 1) == PARTITION) begin
          level = 1;
          name = name.substr(PARTITION.len(), name.len() - 1);
        end

        if (cycles == 0) begin
          $display("FAIL  gate duty: %s saw no clock edge", name);
          faults++;
          continue;
        end
        if (edges < passing - unknown || edges > passing) begin
          $display("FAIL  gate duty: %s passed %0d edges, where its enable was high in %0d cycles and unknown in %0d",
                   name, edges, passing - unknown, unknown);
          faults++;
        end
        most_cycles = cycles > most_cycles ? cycles : most_cycles;
        most_unknown = unknown > most_unknown ? unknown : most_unknown;
        $fdisplay(files[level], "%s%s %.8f", name, CELL, real'(passing) / real'(cycles));
        counts[level]++;
      end
      $fclose(files[0]);
      $fclose(files[1]);
    end

    if (faults == 0 && counts[0] + counts[1] == 0) begin
      $display("FAIL  gate duty: no clock gate was found");
      faults++;
    end
    if (faults == 0) begin
      $display("PASS  gate duty: %0d gates in oeta_rmx, %0d in rmx_lane_b, over %0d clk cycles, at most %0d with an unknown enable",
               counts[0], counts[1], most_cycles, most_unknown);
    end
  end

endmodule

bind rmx_icg rmx_gate_duty_probe u_duty (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);

bind oeta_rmx rmx_gate_duty_writer u_gate_duty_writer ();
