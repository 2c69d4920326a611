# Put the latest clock insertion of core_clk at 1.9 ns for an ideal clock edge
/^    pin("core_clk") {/,/^    }/{
  /max_clock_tree_path/,/values(/{
    s/values("[0-9.]*,/values("1.90000,/
  }
}
