// The monitor on the cache's ports in the testbench
bind icache_tb icache_bubble_monitor u_bubble (.*);
