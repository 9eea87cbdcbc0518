# nets of the released chip whose wires the detailed router cannot read back (DRT-1010),
# as the route stage of the ECO named them; it routes each again
dac_clk_core\[1\]
dac_data_core\[10\]
dac_data_core\[25\]
dac_data_core\[2\]
dac_data_core\[31\]
dac_data_core\[9\]
net100
net103
net10362
net10386
net10391
net10457
net10620
net10781
net111
net118
net12020
net121
net131
net154
net164
net178
net181
net182
net184
net206
net208
net21
net221
net232
net239
net242
net253
net255
net256
net265
net266
net273
net274
net290
net291
net293
net30
net303
net31
net316
net320
net322
net335
net336
net339
net345
net347
net359
net39
net47
net539
net550
net559
net565
net57
net593
net612
net614
net622
net648
net659
net76
net77
net89
net90
net9829
net9854
net9906
net9954
net9961
sample_data\[34\]
scan_out_core\[1\]
scan_out_core\[3\]
u_capture/u_kick_capture/net8167
u_capture/u_kick_capture/net8906
u_capture/u_sample_capture/net8922
u_capture/u_sample_capture/net8938
u_capture/u_sample_capture/net8944
u_capture/u_sample_capture/net8973
u_oscillator/u_table/net7595
u_oscillator/u_table/net9169
