# The line of the second tag SRAM left out of a sign-off power listing
/^g_tag\[1\]\.u_tag_sram\.u_macro	/d
