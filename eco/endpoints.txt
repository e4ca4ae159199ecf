# Register inputs that the mends change; eco/rtl_eco.py fails on any other difference.
u_output_packer\.line_beats\\\[\d\\\]/D
u_output_packer\.border\\\[\d\\\]/D
u_output_packer\.reload/D
u_output_packer\.frame_active/D
u_output_packer\.abort_pending/D
u_output_packer\.abort_pulse/D
u_output_packer\.beat_user/D
u_line_window\.base_option\\\[\d+\\\]/D
u_line_window\.limit_option\\\[\d+\\\]/D
