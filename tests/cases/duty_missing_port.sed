# Duty case: the monitor's line of one data macro taken out
/^DUTY mou_tb\.dut\.u_array\.g_bank\[2\]\.g_way\[1\]\.u_ram\.u_duty_clk /d
