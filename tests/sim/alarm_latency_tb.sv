// Alarm-to-stop latency
module alarm_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LIMIT = 3;
  localparam int MINIMUM_ALARMS = 20;

  // Run the alarm case of the testbench and watch inside it
  csi_engine_tb bench ();

  logic       sensor_alarm_before = 1'b0;
  bit         measuring = 1'b0;
  bit         issued_at_rise = 1'b0;
  logic [4:0] engines_at_rise = '0;
  realtime    rise_time = 0.0;
  int         edge_count = 0;
  int         last_issue = 0;
  int         alarms = 0;
  int         worst = 0;
  int         violations = 0;

  // Count edges from the sensor output rising until no engine issues a read.
  // The sensor output changes at edge 0 and a read issued at edge j shows on
  // rd_valid until edge j+1, so the latency is one more than the last edge
  // with an issue. Only alarms that meet reads in flight and last long enough
  // to see the stop are counted.
  always @(posedge bench.clk) begin
    if (bench.dut.u_droop_if.u_sensor.alarm === 1'b1 && sensor_alarm_before !== 1'b1) begin
      measuring = 1'b1;
      issued_at_rise = |bench.dut.rd_valid;
      engines_at_rise = bench.dut.rd_valid;
      rise_time = $realtime;
      edge_count = 0;
      last_issue = 0;
    end else if (measuring) begin
      edge_count++;
      if (|bench.dut.rd_valid)
        last_issue = edge_count;
      if (bench.dut.u_droop_if.u_sensor.alarm !== 1'b1 || edge_count == 8) begin
        measuring = 1'b0;
        if (issued_at_rise && edge_count > LIMIT + 1) begin
          alarms++;
          if (last_issue + 1 > worst)
            worst = last_issue + 1;
          $display("alarm latency %0d cycles, sensor alarm at %0.3f ns, reads in flight on engines %b",
                   last_issue + 1, rise_time, engines_at_rise);
          if (last_issue + 1 > LIMIT) begin
            violations++;
            $error("alarm latency %0d cycles is over the limit of %0d", last_issue + 1, LIMIT);
          end
        end
      end
    end
    sensor_alarm_before = bench.dut.u_droop_if.u_sensor.alarm;
  end

  // Report the worst case when the bench ends
  final begin
    $display("alarm latency worst %0d cycles over %0d alarms with reads in flight, limit %0d",
             worst, alarms, LIMIT);
    if (alarms < MINIMUM_ALARMS)
      $display("ALARM LATENCY FAIL: only %0d alarms met reads in flight", alarms);
    else if (violations != 0)
      $display("ALARM LATENCY FAIL: %0d alarms over the limit", violations);
    else
      $display("ALARM LATENCY PASS");
  end

endmodule
