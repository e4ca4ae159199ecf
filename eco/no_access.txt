u_line_window.tail_entry\[23\]$_DFF_P_/SI
