// Frame timing helpers of the testbench

  // Start the reference at slot 0 in a few cycles
  task start_traffic();
    @(posedge vif.clk);
    vif.gen_slot = vif.slots - 6;
    vif.gen_period = vif.slots;
    vif.traffic_on = 1;
  endtask

  // Wait until the reference generator shows this slot
  task wait_slot(int slot);
    int waited;
    waited = 0;
    do begin
      @(posedge vif.clk);
      waited++;
      if (waited > 4 * 64 + 8) begin
        error($sformatf("bench: slot %0d never came", slot));
        return;
      end
    end while (vif.gen_slot != slot);
  endtask

  task wait_frames(int frames);
    repeat (frames) wait_slot(0);
  endtask

  // Give a zero delay after a nest of waiting loops before reading what the loops counted.
  // The C++ simulator can carry a constant assigned before such a nest past its end otherwise.
  task settle();
    #0;
  endtask

  task wait_cycles(int cycles);
    repeat (cycles) @(posedge vif.clk);
  endtask
