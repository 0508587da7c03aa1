  // Runs added to the bench since its lock
  task automatic run_added_test(input string name);
    case (name)
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
