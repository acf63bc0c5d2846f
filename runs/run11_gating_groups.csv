unit,probe,clock,flops,gated,edges,loads,load_share,saving_uw,enable,registers
u_apb,probe_0,pclk,1,no,45146,162,0.003588,0.16,_183_,uwb_busy
u_apb,probe_1,pclk,1,no,45146,85,0.001883,0.16,_182_,uwb_req
u_apb,probe_2,pclk,1,no,45146,88,0.001949,0.16,_181_,nb_busy
u_apb,probe_3,pclk,1,no,45146,48,0.001063,0.16,_180_,nb_req
u_apb,probe_4,pclk,32,yes,45146,16,0.000354,17.77,_179_,sched_low[31:0]
u_apb,probe_5,pclk,43,yes,45146,131,0.002902,23.97,setup,hold_wdata[31:0] hold_word[9:0] hold_write
u_apb,probe_6,pclk,32,yes,45146,256,0.005670,17.66,_178_,prdata[31:0]
u_apb.u_nb,probe_0,clk_nb,6,no,225738,50,0.000221,10.63,_0083_,lag0_sel[5:0]
u_apb.u_nb,probe_1,clk_nb,16,yes,225738,51,0.000226,32.66,_2158_,cfg_holdoff[15:0]
u_apb.u_nb,probe_2,clk_nb,32,yes,225738,50,0.000221,65.32,_0011_,count[3][31:0]
u_apb.u_nb,probe_3,clk_nb,13,no,225738,51,0.000226,26.05,_2164_,cfg_thresh[12:0]
u_apb.u_nb,probe_4,clk_nb,16,yes,225738,51,0.000226,32.66,_2178_,cfg_nco_freq[31:16]
u_apb.u_nb,probe_5,clk_nb,32,yes,225738,50,0.000221,65.32,_0012_,count[4][31:0]
u_apb.u_nb,probe_6,clk_nb,16,yes,225738,51,0.000226,32.66,_2177_,cfg_nco_freq[47:32]
u_apb.u_nb,probe_7,clk_nb,16,yes,225738,51,0.000226,32.66,_2176_,cfg_nco_freq[63:48]
u_apb.u_nb,probe_8,clk_nb,49,yes,225738,51,0.000226,100.19,_0084_,last_metric[0][16:0] last_stamp[0][31:0]
u_apb.u_nb,probe_9,clk_nb,16,yes,225738,51,0.000226,32.66,_2163_,cfg_bin_step[15:0]
u_apb.u_nb,probe_10,clk_nb,16,yes,225738,50,0.000221,32.66,_2175_,cfg_nco_freq[79:64]
u_apb.u_nb,probe_11,clk_nb,16,yes,225738,51,0.000226,32.66,_2174_,cfg_nco_freq[95:80]
u_apb.u_nb,probe_12,clk_nb,16,yes,225738,51,0.000226,32.66,_2173_,cfg_nco_freq[111:96]
u_apb.u_nb,probe_13,clk_nb,16,yes,225738,51,0.000226,32.66,_2172_,cfg_nco_freq[127:112]
u_apb.u_nb,probe_14,clk_nb,49,yes,225738,51,0.000226,100.19,_2171_,last_metric[7][16:0] last_stamp[7][31:0]
u_apb.u_nb,probe_15,clk_nb,32,yes,225738,111666,0.494671,30.45,_0009_,count[1][31:0]
u_apb.u_nb,probe_16,clk_nb,32,yes,225738,50,0.000221,65.32,_0013_,count[5][31:0]
u_apb.u_nb,probe_17,clk_nb,49,yes,225738,51,0.000226,100.19,_2170_,last_metric[6][16:0] last_stamp[6][31:0]
u_apb.u_nb,probe_18,clk_nb,32,yes,225738,55858,0.247446,47.89,_0008_,count[0][31:0]
u_apb.u_nb,probe_19,clk_nb,49,yes,225738,52,0.000230,100.19,_2169_,last_metric[5][16:0] last_stamp[5][31:0]
u_apb.u_nb,probe_20,clk_nb,49,yes,225738,51,0.000226,100.19,_2168_,last_metric[4][16:0] last_stamp[4][31:0]
u_apb.u_nb,probe_21,clk_nb,49,yes,225738,51,0.000226,100.19,_2167_,last_metric[3][16:0] last_stamp[3][31:0]
u_apb.u_nb,probe_22,clk_nb,49,yes,225738,52,0.000230,100.19,_2166_,last_metric[2][16:0] last_stamp[2][31:0]
u_apb.u_nb,probe_23,clk_nb,49,yes,225738,51,0.000226,100.19,_2165_,last_metric[1][16:0] last_stamp[1][31:0]
u_apb.u_nb,probe_24,clk_nb,8,no,225738,51,0.000226,15.03,_2162_,cfg_rx_enable[7:0]
u_apb.u_nb,probe_25,clk_nb,33,yes,225738,90,0.000399,67.52,_2161_,ack rdata[31:0]
u_apb.u_nb,probe_26,clk_nb,8,no,225738,922,0.004084,14.97,_2160_,lag0_count[7:0]
u_apb.u_nb,probe_27,clk_nb,16,yes,225738,50,0.000221,32.66,_0092_,cfg_nco_freq[15:0]
u_apb.u_nb,probe_28,clk_nb,32,yes,225738,50,0.000221,65.32,_0010_,count[2][31:0]
u_apb.u_nb,probe_29,clk_nb,24,yes,225738,922,0.004084,47.49,_2159_,lag0_data[23:0]
u_apb.u_uwb,probe_0,clk_uwb,32,yes,225376,50,0.000222,64.86,_0545_,epoch_drops[31:0]
u_apb.u_uwb,probe_1,clk_uwb,75,yes,225376,40,0.000177,153.80,table_access,tbl_addr[7:0] tbl_sched tbl_wdata[63:0] tbl_we upper_half
u_apb.u_uwb,probe_2,clk_uwb,9,no,225376,51,0.000226,17.11,_0558_,ch_ctrl[2][8:0]
u_apb.u_uwb,probe_3,clk_uwb,9,no,225376,51,0.000226,17.11,_0557_,ch_ctrl[1][8:0]
u_apb.u_uwb,probe_4,clk_uwb,1,no,225376,127,0.000564,-0.40,_0556_,seen
u_apb.u_uwb,probe_5,clk_uwb,9,no,225376,59,0.000262,17.11,_0554_,cfg_ch_ctrl_data[8:0]
u_apb.u_uwb,probe_6,clk_uwb,1,no,225376,130,0.000577,-0.40,_0555_,tbl_req
u_apb.u_uwb,probe_7,clk_uwb,16,yes,225376,58,0.000257,32.43,_0553_,cfg_start[47:32]
u_apb.u_uwb,probe_8,clk_uwb,32,yes,225376,58,0.000257,64.86,_0547_,cfg_start[31:0]
u_apb.u_uwb,probe_9,clk_uwb,9,no,225376,51,0.000226,17.11,_0548_,ch_ctrl[3][8:0]
u_apb.u_uwb,probe_10,clk_uwb,9,no,225376,51,0.000226,17.11,_0552_,ch_ctrl[7][8:0]
u_apb.u_uwb,probe_11,clk_uwb,9,no,225376,51,0.000226,17.11,_0551_,ch_ctrl[6][8:0]
u_apb.u_uwb,probe_12,clk_uwb,9,no,225376,52,0.000231,17.11,_0550_,ch_ctrl[5][8:0]
u_apb.u_uwb,probe_13,clk_uwb,9,no,225376,51,0.000226,17.11,_0549_,ch_ctrl[4][8:0]
u_apb.u_uwb,probe_14,clk_uwb,9,no,225376,51,0.000226,17.11,_0020_,ch_ctrl[0][8:0]
u_apb.u_uwb,probe_15,clk_uwb,33,yes,225376,127,0.000564,67.02,_0546_,ack rdata[31:0]
u_binrot,probe_0,clk_nb,16,yes,225738,922,0.004084,32.53,_0584_,bin_phase[6][15:0]
u_binrot,probe_1,clk_nb,16,yes,225738,922,0.004084,32.53,_0590_,bin_phase[5][15:0]
u_binrot,probe_2,clk_nb,16,yes,225738,922,0.004084,32.53,_0017_,bin_phase[0][15:0]
u_binrot,probe_3,clk_nb,16,yes,225738,922,0.004084,32.53,_0589_,bin_phase[4][15:0]
u_binrot,probe_4,clk_nb,16,yes,225738,922,0.004084,32.53,_0588_,bin_phase[3][15:0]
u_binrot,probe_5,clk_nb,16,yes,225738,922,0.004084,32.53,_0587_,bin_phase[2][15:0]
u_binrot,probe_6,clk_nb,16,yes,225738,922,0.004084,32.53,_0586_,bin_phase[1][15:0]
u_binrot,probe_7,clk_nb,16,yes,225738,922,0.004084,32.53,_0585_,bin_phase[7][15:0]
u_corr,probe_0,clk_nb,36,yes,225738,55808,0.247225,54.54,store_valid,upd_bin[2:0] upd_chan[2:0] upd_idx[5:0] upd_lag0[23:0]
u_corr,probe_1,clk_nb,89,yes,225738,872,0.003863,182.43,_0019_,queue_chan[7][2:0] queue_idx[7][5:0] queue_iq[7][79:0]
u_corr,probe_2,clk_nb,12,no,225738,7026,0.031125,23.03,_1525_,g_head[0].pointer[2:0] g_head[1].pointer[2:0] g_head[2].pointer[2:0] g_head[3].pointer[2:0]
u_corr,probe_3,clk_nb,3,no,225738,55858,0.247446,2.38,_1524_,bin[2:0]
u_corr,probe_4,clk_nb,4,no,225738,14002,0.062028,5.68,_1523_,count[3:0]
u_corr,probe_5,clk_nb,3,no,225738,7026,0.031125,3.81,_1522_,tail[2:0]
u_corr,probe_6,clk_nb,89,yes,225738,872,0.003863,182.43,_0012_,queue_chan[0][2:0] queue_idx[0][5:0] queue_iq[0][79:0]
u_corr,probe_7,clk_nb,89,yes,225738,872,0.003863,182.43,_0013_,queue_chan[1][2:0] queue_idx[1][5:0] queue_iq[1][79:0]
u_corr,probe_8,clk_nb,89,yes,225738,872,0.003863,182.43,_0014_,queue_chan[2][2:0] queue_idx[2][5:0] queue_iq[2][79:0]
u_corr,probe_9,clk_nb,89,yes,225738,872,0.003863,182.43,_0015_,queue_chan[3][2:0] queue_idx[3][5:0] queue_iq[3][79:0]
u_corr,probe_10,clk_nb,89,yes,225738,872,0.003863,182.43,_0016_,queue_chan[4][2:0] queue_idx[4][5:0] queue_iq[4][79:0]
u_corr,probe_11,clk_nb,89,yes,225738,872,0.003863,182.43,_0017_,queue_chan[5][2:0] queue_idx[5][5:0] queue_iq[5][79:0]
u_corr,probe_12,clk_nb,89,yes,225738,872,0.003863,182.43,_0018_,queue_chan[6][2:0] queue_idx[6][5:0] queue_iq[6][79:0]
u_corr,probe_13,clk_nb,64,yes,225738,55858,0.247446,95.78,_1521_,word_valid[63:0]
u_demod,probe_0,clk_nb,25,yes,225738,6778,0.030026,48.26,_3445_,queue_chan[2:0] queue_i[7:0] queue_idx[5:0] queue_q[7:0]
u_demod,probe_1,clk_nb,25,yes,225738,50,0.000221,49.90,_3444_,queue_chan[23:21] queue_i[63:56] queue_idx[47:42] queue_q[63:56]
u_demod,probe_2,clk_nb,25,yes,225738,5170,0.022903,48.65,_3443_,queue_chan[20:18] queue_i[55:48] queue_idx[41:36] queue_q[55:48]
u_demod,probe_3,clk_nb,25,yes,225738,5170,0.022903,48.65,_3450_,queue_chan[17:15] queue_i[47:40] queue_idx[35:30] queue_q[47:40]
u_demod,probe_4,clk_nb,25,yes,225738,5368,0.023780,48.60,_3449_,queue_chan[14:12] queue_i[39:32] queue_idx[29:24] queue_q[39:32]
u_demod,probe_5,clk_nb,25,yes,225738,6014,0.026642,48.44,_3448_,queue_chan[11:9] queue_i[31:24] queue_idx[23:18] queue_q[31:24]
u_demod,probe_6,clk_nb,25,yes,225738,6351,0.028134,48.36,_3447_,queue_chan[8:6] queue_i[23:16] queue_idx[17:12] queue_q[23:16]
u_demod,probe_7,clk_nb,19,yes,225738,498,0.002206,39.19,_3442_,track[151:133]
u_demod,probe_8,clk_nb,19,yes,225738,690,0.003057,39.15,_3441_,track[132:114]
u_demod,probe_9,clk_nb,19,yes,225738,690,0.003057,39.15,_3440_,track[113:95]
u_demod,probe_10,clk_nb,19,yes,225738,562,0.002490,39.18,_3545_,track[94:76]
u_demod,probe_11,clk_nb,19,yes,225738,818,0.003624,39.13,_3544_,track[75:57]
u_demod,probe_12,clk_nb,19,yes,225738,754,0.003340,39.14,_3543_,track[56:38]
u_demod,probe_13,clk_nb,19,yes,225738,818,0.003624,39.13,_3542_,track[37:19]
u_demod,probe_14,clk_nb,19,yes,225738,690,0.003057,39.15,_3541_,track[18:0]
u_demod,probe_15,clk_nb,26,yes,225738,498,0.002206,51.99,_3524_,phase[127:112] prev[79:70]
u_demod,probe_16,clk_nb,26,yes,225738,690,0.003057,51.94,_3523_,phase[111:96] prev[69:60]
u_demod,probe_17,clk_nb,26,yes,225738,690,0.003057,51.94,_3522_,phase[95:80] prev[59:50]
u_demod,probe_18,clk_nb,26,yes,225738,562,0.002490,51.97,_3521_,phase[79:64] prev[49:40]
u_demod,probe_19,clk_nb,26,yes,225738,818,0.003624,51.91,_3520_,phase[63:48] prev[39:30]
u_demod,probe_20,clk_nb,26,yes,225738,754,0.003340,51.92,_3519_,phase[47:32] prev[29:20]
u_demod,probe_21,clk_nb,26,yes,225738,818,0.003624,51.91,_3480_,phase[31:16] prev[19:10]
u_demod,probe_22,clk_nb,26,yes,225738,690,0.003057,51.94,_3479_,phase[15:0] prev[9:0]
u_demod,probe_23,clk_nb,5,no,225738,56,0.000248,8.42,_3540_,freq[39:35]
u_demod,probe_24,clk_nb,5,no,225738,59,0.000261,8.42,_3539_,freq[34:30]
u_demod,probe_25,clk_nb,5,no,225738,58,0.000257,8.42,_3538_,freq[29:25]
u_demod,probe_26,clk_nb,5,no,225738,57,0.000253,8.42,_3537_,freq[24:20]
u_demod,probe_27,clk_nb,5,no,225738,54,0.000239,8.42,_3536_,freq[19:15]
u_demod,probe_28,clk_nb,5,no,225738,59,0.000261,8.42,_3535_,freq[14:10]
u_demod,probe_29,clk_nb,5,no,225738,54,0.000239,8.42,_3534_,freq[9:5]
u_demod,probe_30,clk_nb,5,no,225738,59,0.000261,8.42,_3533_,freq[4:0]
u_demod,probe_31,clk_nb,4,no,225738,57,0.000253,6.22,_3532_,turn[31:28]
u_demod,probe_32,clk_nb,4,no,225738,60,0.000266,6.22,_3531_,turn[27:24]
u_demod,probe_33,clk_nb,4,no,225738,60,0.000266,6.22,_3530_,turn[23:20]
u_demod,probe_34,clk_nb,4,no,225738,58,0.000257,6.22,_3529_,turn[19:16]
u_demod,probe_35,clk_nb,4,no,225738,55,0.000244,6.22,_3528_,turn[15:12]
u_demod,probe_36,clk_nb,4,no,225738,61,0.000270,6.22,_3527_,turn[11:8]
u_demod,probe_37,clk_nb,4,no,225738,55,0.000244,6.22,_3526_,turn[7:4]
u_demod,probe_38,clk_nb,4,no,225738,60,0.000266,6.22,_3525_,turn[3:0]
u_demod,probe_39,clk_nb,2,no,225738,58,0.000257,1.81,_3478_,settle[15:14]
u_demod,probe_40,clk_nb,2,no,225738,61,0.000270,1.81,_3477_,settle[13:12]
u_demod,probe_41,clk_nb,2,no,225738,62,0.000275,1.81,_3476_,settle[11:10]
u_demod,probe_42,clk_nb,2,no,225738,59,0.000261,1.81,_3475_,settle[9:8]
u_demod,probe_43,clk_nb,2,no,225738,55,0.000244,1.81,_3474_,settle[7:6]
u_demod,probe_44,clk_nb,2,no,225738,63,0.000279,1.81,_3473_,settle[5:4]
u_demod,probe_45,clk_nb,2,no,225738,55,0.000244,1.81,_3472_,settle[3:2]
u_demod,probe_46,clk_nb,2,no,225738,61,0.000270,1.81,_3471_,settle[1:0]
u_demod,probe_47,clk_nb,6,no,225738,51,0.000226,10.63,_3470_,base[47:42]
u_demod,probe_48,clk_nb,6,no,225738,51,0.000226,10.63,_3469_,base[41:36]
u_demod,probe_49,clk_nb,6,no,225738,52,0.000230,10.63,_3468_,base[35:30]
u_demod,probe_50,clk_nb,6,no,225738,51,0.000226,10.63,_3467_,base[29:24]
u_demod,probe_51,clk_nb,6,no,225738,51,0.000226,10.63,_3466_,base[23:18]
u_demod,probe_52,clk_nb,6,no,225738,52,0.000230,10.63,_3465_,base[17:12]
u_demod,probe_53,clk_nb,6,no,225738,51,0.000226,10.63,_3464_,base[11:6]
u_demod,probe_54,clk_nb,6,no,225738,51,0.000226,10.63,_3463_,base[5:0]
u_demod,probe_55,clk_nb,3,no,225738,51,0.000226,4.02,_0138_,bin[23:21]
u_demod,probe_56,clk_nb,3,no,225738,51,0.000226,4.02,_0137_,bin[20:18]
u_demod,probe_57,clk_nb,3,no,225738,52,0.000230,4.02,_0136_,bin[17:15]
u_demod,probe_58,clk_nb,3,no,225738,51,0.000226,4.02,_0135_,bin[14:12]
u_demod,probe_59,clk_nb,3,no,225738,51,0.000226,4.02,_0134_,bin[11:9]
u_demod,probe_60,clk_nb,3,no,225738,52,0.000230,4.02,_0133_,bin[8:6]
u_demod,probe_61,clk_nb,3,no,225738,51,0.000226,4.02,_0132_,bin[5:3]
u_demod,probe_62,clk_nb,3,no,225738,51,0.000226,4.02,_0131_,bin[2:0]
u_demod,probe_63,clk_nb,1,no,225738,50,0.000221,-0.39,_3518_,first_pair[7]
u_demod,probe_64,clk_nb,1,no,225738,50,0.000221,-0.39,_3517_,first_pair[6]
u_demod,probe_65,clk_nb,1,no,225738,50,0.000221,-0.39,_3516_,first_pair[5]
u_demod,probe_66,clk_nb,1,no,225738,50,0.000221,-0.39,_3515_,first_pair[4]
u_demod,probe_67,clk_nb,1,no,225738,83,0.000368,-0.39,_3514_,first_pair[3]
u_demod,probe_68,clk_nb,1,no,225738,50,0.000221,-0.39,_3513_,first_pair[2]
u_demod,probe_69,clk_nb,1,no,225738,83,0.000368,-0.39,_3512_,first_pair[1]
u_demod,probe_70,clk_nb,1,no,225738,50,0.000221,-0.39,_3511_,first_pair[0]
u_demod,probe_71,clk_nb,1,no,225738,499,0.002211,-0.39,_3510_,fresh[7]
u_demod,probe_72,clk_nb,1,no,225738,691,0.003061,-0.40,_3509_,fresh[6]
u_demod,probe_73,clk_nb,1,no,225738,692,0.003066,-0.40,_3508_,fresh[5]
u_demod,probe_74,clk_nb,1,no,225738,563,0.002494,-0.40,_3507_,fresh[4]
u_demod,probe_75,clk_nb,1,no,225738,819,0.003628,-0.40,_3506_,fresh[3]
u_demod,probe_76,clk_nb,1,no,225738,756,0.003349,-0.40,_3505_,fresh[2]
u_demod,probe_77,clk_nb,1,no,225738,819,0.003628,-0.40,_3504_,fresh[1]
u_demod,probe_78,clk_nb,1,no,225738,691,0.003061,-0.40,_3503_,fresh[0]
u_demod,probe_79,clk_nb,1,no,225738,51,0.000226,-0.39,_3502_,coded[0]
u_demod,probe_80,clk_nb,1,no,225738,52,0.000230,-0.39,_3501_,coded[1]
u_demod,probe_81,clk_nb,1,no,225738,52,0.000230,-0.39,_3500_,coded[2]
u_demod,probe_82,clk_nb,1,no,225738,52,0.000230,-0.39,_3499_,coded[3]
u_demod,probe_83,clk_nb,1,no,225738,51,0.000226,-0.39,_3498_,coded[4]
u_demod,probe_84,clk_nb,1,no,225738,52,0.000230,-0.39,_3497_,coded[5]
u_demod,probe_85,clk_nb,1,no,225738,51,0.000226,-0.39,_3496_,coded[6]
u_demod,probe_86,clk_nb,1,no,225738,51,0.000226,-0.39,_3495_,coded[7]
u_demod,probe_87,clk_nb,1,no,225738,52,0.000230,-0.39,_3494_,dm_busy[7]
u_demod,probe_88,clk_nb,1,no,225738,52,0.000230,-0.39,_3493_,dm_busy[6]
u_demod,probe_89,clk_nb,1,no,225738,54,0.000239,-0.39,_3492_,dm_busy[5]
u_demod,probe_90,clk_nb,1,no,225738,52,0.000230,-0.39,_3491_,dm_busy[4]
u_demod,probe_91,clk_nb,1,no,225738,52,0.000230,-0.39,_3490_,dm_busy[3]
u_demod,probe_92,clk_nb,1,no,225738,54,0.000239,-0.39,_3489_,dm_busy[2]
u_demod,probe_93,clk_nb,1,no,225738,52,0.000230,-0.39,_3488_,dm_busy[1]
u_demod,probe_94,clk_nb,1,no,225738,52,0.000230,-0.39,_3487_,dm_busy[0]
u_demod,probe_95,clk_nb,22,yes,225738,114,0.000505,43.28,_3462_,dm_sym[3:0] dm_sym_chan[2:0] old_base[5:0] old_freq[4:0] old_turn[3:0]
u_demod,probe_96,clk_nb,44,yes,225738,14155,0.062705,83.11,_3461_,pick_base[5:0] pick_chan[2:0] pick_freq[4:0] pick_move[1:0] pick_settle[1:0] pick_turn[3:0] slot_base[5:0] slot_chan[2:0] slot_freq[4:0] slot_move[1:0] slot_settle[1:0] slot_turn[3:0]
u_demod,probe_97,clk_nb,1,no,225738,14165,0.062750,-0.53,_3486_,pick_live
u_demod,probe_98,clk_nb,1,no,225738,14159,0.062723,-0.53,_3485_,slot_live
u_demod,probe_99,clk_nb,12,no,225738,114,0.000505,23.84,_3460_,dm_sb[7:0] dm_sb_chan[2:0] dm_sb_first
u_demod,probe_100,clk_nb,15,no,225738,5170,0.022903,29.71,_3459_,fm_new[12:0] move_early move_late
u_demod,probe_101,clk_nb,29,yes,225738,5170,0.022903,57.26,_3458_,early_new[8:0] late_new[9:0] swing[9:0]
u_demod,probe_102,clk_nb,26,yes,225738,5170,0.022903,50.80,_3457_,cross_a[9:0] cross_b[9:0] jump_i[2:0] jump_q[2:0]
u_demod,probe_103,clk_nb,16,yes,225738,5170,0.022903,31.86,_3456_,new_phase[15:0]
u_demod,probe_104,clk_nb,16,yes,225738,25650,0.113627,28.66,_3455_,freq_sum[15:0]
u_demod,probe_105,clk_nb,3,no,225738,5170,0.022903,3.87,_3484_,a_accept a_last a_ring
u_demod,probe_106,clk_nb,12,no,225738,5170,0.022903,23.25,_3454_,a_angle[5:0] a_pos[5:0]
u_demod,probe_107,clk_nb,9,no,225738,5170,0.022903,16.79,_3453_,x_bin[2:0] x_coded x_first_pair x_fresh x_settle[1:0] x_waiting
u_demod,probe_108,clk_nb,25,yes,225738,5170,0.022903,48.65,_3452_,job_chan[2:0] job_i[7:0] job_idx[5:0] job_q[7:0]
u_demod,probe_109,clk_nb,1,no,225738,8044,0.035634,-0.47,_3483_,a_hold
u_demod,probe_110,clk_nb,1,no,225738,5170,0.022903,-0.44,_3482_,a_live
u_demod,probe_111,clk_nb,1,no,225738,86638,0.383799,-1.24,_3481_,a_step[0]
u_demod,probe_112,clk_nb,3,no,225738,86638,0.383799,1.48,_3451_,a_step[3:1]
u_demod,probe_113,clk_nb,25,yes,225738,6327,0.028028,48.37,_3446_,queue_chan[5:3] queue_i[15:8] queue_idx[11:6] queue_q[15:8]
u_demod.u_pick,probe_0,clk_nb,40,yes,225738,238,0.001054,82.88,_361_,best[11:0] best_im[10:0] best_im_neg best_re[10:0] best_re_neg best_sym[3:0]
u_demod.u_pick,probe_1,clk_nb,28,yes,225738,114,0.000505,56.49,_360_,win_im_abs[10:0] win_im_neg win_re_abs[10:0] win_re_neg win_sym[3:0]
u_demod.u_ring,probe_0,clk_nb,22,yes,225738,112894,0.500111,19.05,_366_,first_word[21:0]
u_demod.u_ring,probe_1,clk_nb,47,yes,225738,112894,0.500111,44.00,_368_,pair_a[21:0] pair_b[21:0] pair_index[2:0]
u_demod.u_ring,probe_2,clk_nb,1,no,225738,14155,0.062705,-0.53,_365_,job_pos[1]
u_demod.u_ring,probe_3,clk_nb,13,no,225738,14155,0.062705,24.26,_367_,fresh job_i[4:0] job_q[4:0] last run
u_demod.u_rot,probe_0,clk_nb,16,yes,225738,20530,0.090946,29.46,_0573_,sum[15:0]
u_demod.u_rot,probe_1,clk_nb,5,no,225738,5170,0.022903,8.17,_0572_,out_q[4:0]
u_demod.u_rot,probe_2,clk_nb,5,no,225738,5170,0.022903,8.17,_0571_,out_i[4:0]
u_demod.u_rot,probe_3,clk_nb,32,yes,225738,5170,0.022903,63.72,_0570_,cos_mag[6:0] cos_neg hold_i[7:0] hold_q[7:0] sin_mag[6:0] sin_neg
u_evx,probe_0,clk_nb,38,yes,225738,10,0.000044,78.56,_0002_,hold_bin[2:0] hold_chan[2:0] hold_stamp[31:0]
u_evx,probe_1,clk_uwb,38,yes,225376,10,0.000044,78.01,arrived,ev_bin[2:0] ev_chan[2:0] ev_stamp[31:0]
u_evx,probe_2,clk_nb,35,yes,225738,1,0.000004,71.95,_0004_,pend_bin[0][2:0] pend_stamp[0][31:0]
u_evx,probe_3,clk_nb,35,yes,225738,1,0.000004,71.95,_0005_,pend_bin[1][2:0] pend_stamp[1][31:0]
u_evx,probe_4,clk_nb,35,yes,225738,2,0.000009,71.95,_0006_,pend_bin[2][2:0] pend_stamp[2][31:0]
u_evx,probe_5,clk_nb,35,yes,225738,1,0.000004,71.95,_0007_,pend_bin[3][2:0] pend_stamp[3][31:0]
u_evx,probe_6,clk_nb,35,yes,225738,1,0.000004,71.95,_0008_,pend_bin[4][2:0] pend_stamp[4][31:0]
u_evx,probe_7,clk_nb,35,yes,225738,2,0.000009,71.95,_0009_,pend_bin[5][2:0] pend_stamp[5][31:0]
u_evx,probe_8,clk_nb,35,yes,225738,1,0.000004,71.95,_0010_,pend_bin[6][2:0] pend_stamp[6][31:0]
u_evx,probe_9,clk_nb,35,yes,225738,1,0.000004,71.95,_0011_,pend_bin[7][2:0] pend_stamp[7][31:0]
u_evx,probe_10,clk_nb,1,no,225738,60,0.000266,-0.39,_0858_,req
u_fe,probe_0,clk_nb,32,yes,225738,3538,0.015673,64.23,_1454_,acc_now_i[3][11:0] acc_now_q[3][11:0] count[3][7:0]
u_fe,probe_1,clk_nb,32,yes,225738,3538,0.015673,64.23,_1460_,acc_now_i[2][11:0] acc_now_q[2][11:0] count[2][7:0]
u_fe,probe_2,clk_nb,20,yes,225738,1794,0.007947,41.14,_1467_,acc_next_i[7][9:0] acc_next_q[7][9:0]
u_fe,probe_3,clk_nb,20,yes,225738,1794,0.007947,41.14,_1464_,acc_next_i[4][9:0] acc_next_q[4][9:0]
u_fe,probe_4,clk_nb,32,yes,225738,3538,0.015673,64.23,_1459_,acc_now_i[1][11:0] acc_now_q[1][11:0] count[1][7:0]
u_fe,probe_5,clk_nb,20,yes,225738,1794,0.007947,41.14,_1463_,acc_next_i[3][9:0] acc_next_q[3][9:0]
u_fe,probe_6,clk_nb,20,yes,225738,1794,0.007947,41.14,_1462_,acc_next_i[2][9:0] acc_next_q[2][9:0]
u_fe,probe_7,clk_nb,20,yes,225738,1794,0.007947,41.14,_1461_,acc_next_i[1][9:0] acc_next_q[1][9:0]
u_fe,probe_8,clk_nb,32,yes,225738,3539,0.015677,64.23,_0092_,acc_now_i[0][11:0] acc_now_q[0][11:0] count[0][7:0]
u_fe,probe_9,clk_nb,16,yes,225738,3538,0.015673,32.12,_1474_,phase[1][15:0]
u_fe,probe_10,clk_nb,16,yes,225738,3538,0.015673,32.12,_1473_,phase[2][15:0]
u_fe,probe_11,clk_nb,16,yes,225738,3538,0.015673,32.12,_1472_,phase[3][15:0]
u_fe,probe_12,clk_nb,16,yes,225738,3538,0.015673,32.12,_1471_,phase[4][15:0]
u_fe,probe_13,clk_nb,16,yes,225738,3538,0.015673,32.12,_1470_,phase[5][15:0]
u_fe,probe_14,clk_nb,20,yes,225738,1794,0.007947,41.14,_1466_,acc_next_i[6][9:0] acc_next_q[6][9:0]
u_fe,probe_15,clk_nb,20,yes,225738,1794,0.007947,41.14,_0084_,acc_next_i[0][9:0] acc_next_q[0][9:0]
u_fe,probe_16,clk_nb,16,yes,225738,3538,0.015673,32.12,_1469_,phase[6][15:0]
u_fe,probe_17,clk_nb,16,yes,225738,3538,0.015673,32.12,_1468_,phase[7][15:0]
u_fe,probe_18,clk_nb,32,yes,225738,3538,0.015673,64.23,_1458_,acc_now_i[7][11:0] acc_now_q[7][11:0] count[7][7:0]
u_fe,probe_19,clk_nb,32,yes,225738,3538,0.015673,64.23,_1457_,acc_now_i[6][11:0] acc_now_q[6][11:0] count[6][7:0]
u_fe,probe_20,clk_nb,16,yes,225738,3488,0.015452,32.13,accept[7],held_i[7][7:0] held_q[7][7:0]
u_fe,probe_21,clk_nb,16,yes,225738,3488,0.015452,32.13,accept[6],held_i[6][7:0] held_q[6][7:0]
u_fe,probe_22,clk_nb,16,yes,225738,3488,0.015452,32.13,accept[5],held_i[5][7:0] held_q[5][7:0]
u_fe,probe_23,clk_nb,16,yes,225738,3488,0.015452,32.13,accept[4],held_i[4][7:0] held_q[4][7:0]
u_fe,probe_24,clk_nb,16,yes,225738,3488,0.015452,32.13,accept[3],held_i[3][7:0] held_q[3][7:0]
u_fe,probe_25,clk_nb,16,yes,225738,3488,0.015452,32.13,accept[2],held_i[2][7:0] held_q[2][7:0]
u_fe,probe_26,clk_nb,16,yes,225738,3488,0.015452,32.13,accept[1],held_i[1][7:0] held_q[1][7:0]
u_fe,probe_27,clk_nb,16,yes,225738,3489,0.015456,32.12,accept[0],held_i[0][7:0] held_q[0][7:0]
u_fe,probe_28,clk_nb,32,yes,225738,3538,0.015673,64.23,_1456_,acc_now_i[5][11:0] acc_now_q[5][11:0] count[5][7:0]
u_fe,probe_29,clk_nb,25,yes,225738,6976,0.030903,48.21,_0001_,fe_chan[2:0] fe_i[7:0] fe_idx[5:0] fe_q[7:0]
u_fe,probe_30,clk_nb,20,yes,225738,1794,0.007947,41.14,_1465_,acc_next_i[5][9:0] acc_next_q[5][9:0]
u_fe,probe_31,clk_nb,16,yes,225738,3539,0.015677,32.12,_0100_,phase[0][15:0]
u_fe,probe_32,clk_nb,32,yes,225738,3538,0.015673,64.23,_1455_,acc_now_i[4][11:0] acc_now_q[4][11:0] count[4][7:0]
u_framer,probe_0,clk_nb,1,no,225738,8,0.000035,-0.39,_06768_,hdr_chan[0]
u_framer,probe_1,clk_nb,69,yes,225738,66,0.000292,141.66,_06765_,frame_data[63:0] rd_ptr[4:0]
u_framer,probe_2,clk_nb,5,no,225738,66,0.000292,8.42,_06767_,wr_ptr[4:0]
u_framer,probe_3,clk_nb,1,no,225738,225738,1.000000,-2.59,_06766_,frame_valid
u_framer,probe_4,clk_nb,18,yes,225738,16,0.000071,37.08,_06764_,"wr_data[63:56,23:20,15,7:3]"
u_framer,probe_5,clk_nb,64,yes,225738,1,0.000004,130.68,_00773_,fifo_mem[10][63:0]
u_framer,probe_6,clk_nb,64,yes,225738,1,0.000004,130.68,_00775_,fifo_mem[12][63:0]
u_framer,probe_7,clk_nb,64,yes,225738,1,0.000004,130.68,_00776_,fifo_mem[13][63:0]
u_framer,probe_8,clk_nb,64,yes,225738,1,0.000004,130.68,_00778_,fifo_mem[15][63:0]
u_framer,probe_9,clk_nb,64,yes,225738,1,0.000004,130.68,_00777_,fifo_mem[14][63:0]
u_framer,probe_10,clk_nb,448,yes,225738,225688,0.999779,-59.44,_06763_,buf_data[447:0]
u_framer,probe_11,clk_nb,9,no,225738,8,0.000035,17.24,_00055_,hdr_blocked hdr_phr[7:0]
u_framer,probe_12,clk_nb,46,yes,225738,16,0.000071,93.59,_06760_[0],"wr_data[55:24,19:16,14:8,2:0]"
u_framer,probe_13,clk_nb,3,no,225738,4,0.000018,4.02,_00092_,byte_index[0][2:0]
u_framer,probe_14,clk_nb,3,no,225738,2,0.000009,4.02,_00093_,byte_index[1][2:0]
u_framer,probe_15,clk_nb,3,no,225738,3,0.000013,4.02,_00094_,byte_index[2][2:0]
u_framer,probe_16,clk_nb,3,no,225738,2,0.000009,4.02,_00095_,byte_index[3][2:0]
u_framer,probe_17,clk_nb,3,no,225738,3,0.000013,4.02,_00096_,byte_index[4][2:0]
u_framer,probe_18,clk_nb,3,no,225738,3,0.000013,4.02,_00097_,byte_index[5][2:0]
u_framer,probe_19,clk_nb,3,no,225738,4,0.000018,4.02,_00098_,byte_index[6][2:0]
u_framer,probe_20,clk_nb,3,no,225738,2,0.000009,4.02,_00099_,byte_index[7][2:0]
u_framer,probe_21,clk_nb,7,no,225738,12,0.000053,12.83,_00121_,acc[5][7:1]
u_framer,probe_22,clk_nb,7,no,225738,13,0.000058,12.83,_00118_,acc[2][7:1]
u_framer,probe_23,clk_nb,7,no,225738,11,0.000049,12.83,_00122_,acc[6][7:1]
u_framer,probe_24,clk_nb,7,no,225738,8,0.000035,12.83,_00123_,acc[7][7:1]
u_framer,probe_25,clk_nb,7,no,225738,13,0.000058,12.83,_00119_,acc[3][7:1]
u_framer,probe_26,clk_nb,5,no,225738,1,0.000004,8.43,_00076_,buf_abort[0] buf_count[0][2:0] buf_last[0]
u_framer,probe_27,clk_nb,5,no,225738,1,0.000004,8.43,_00077_,buf_abort[1] buf_count[1][2:0] buf_last[1]
u_framer,probe_28,clk_nb,5,no,225738,1,0.000004,8.43,_00078_,buf_abort[2] buf_count[2][2:0] buf_last[2]
u_framer,probe_29,clk_nb,5,no,225738,1,0.000004,8.43,_00079_,buf_abort[3] buf_count[3][2:0] buf_last[3]
u_framer,probe_30,clk_nb,5,no,225738,1,0.000004,8.43,_00080_,buf_abort[4] buf_count[4][2:0] buf_last[4]
u_framer,probe_31,clk_nb,5,no,225738,1,0.000004,8.43,_00081_,buf_abort[5] buf_count[5][2:0] buf_last[5]
u_framer,probe_32,clk_nb,5,no,225738,1,0.000004,8.43,_00082_,buf_abort[6] buf_count[6][2:0] buf_last[6]
u_framer,probe_33,clk_nb,5,no,225738,1,0.000004,8.43,_00083_,buf_abort[7] buf_count[7][2:0] buf_last[7]
u_framer,probe_34,clk_nb,7,no,225738,11,0.000049,12.83,_00116_,acc[0][7:1]
u_framer,probe_35,clk_nb,7,no,225738,13,0.000058,12.83,_00117_,acc[1][7:1]
u_framer,probe_36,clk_nb,3,no,225738,55,0.000244,4.02,_00138_,state[6][2:0]
u_framer,probe_37,clk_nb,35,yes,225738,1,0.000004,71.95,_00789_,hdr_bin[1][2:0] hdr_stamp[1][31:0]
u_framer,probe_38,clk_nb,3,no,225738,55,0.000244,4.02,_00139_,state[7][2:0]
u_framer,probe_39,clk_nb,1,no,225738,2,0.000009,-0.39,_00130_,live[6]
u_framer,probe_40,clk_nb,35,yes,225738,2,0.000009,71.95,_00790_,hdr_bin[2][2:0] hdr_stamp[2][31:0]
u_framer,probe_41,clk_nb,35,yes,225738,1,0.000004,71.95,_00795_,hdr_bin[7][2:0] hdr_stamp[7][31:0]
u_framer,probe_42,clk_nb,35,yes,225738,1,0.000004,71.95,_00794_,hdr_bin[6][2:0] hdr_stamp[6][31:0]
u_framer,probe_43,clk_nb,3,no,225738,3,0.000013,4.02,_00115_,bit_count[7][2:0]
u_framer,probe_44,clk_nb,3,no,225738,7,0.000031,4.02,_00114_,bit_count[6][2:0]
u_framer,probe_45,clk_nb,3,no,225738,4,0.000018,4.02,_00113_,bit_count[5][2:0]
u_framer,probe_46,clk_nb,3,no,225738,5,0.000022,4.02,_00112_,bit_count[4][2:0]
u_framer,probe_47,clk_nb,3,no,225738,9,0.000040,4.02,_00111_,bit_count[3][2:0]
u_framer,probe_48,clk_nb,3,no,225738,4,0.000018,4.02,_00110_,bit_count[2][2:0]
u_framer,probe_49,clk_nb,3,no,225738,9,0.000040,4.02,_00109_,bit_count[1][2:0]
u_framer,probe_50,clk_nb,3,no,225738,7,0.000031,4.02,_00108_,bit_count[0][2:0]
u_framer,probe_51,clk_nb,1,no,225738,2,0.000009,-0.39,_00127_,live[3]
u_framer,probe_52,clk_nb,35,yes,225738,1,0.000004,71.95,_00788_,hdr_bin[0][2:0] hdr_stamp[0][31:0]
u_framer,probe_53,clk_nb,1,no,225738,1,0.000004,-0.39,_00045_,coded[7]
u_framer,probe_54,clk_nb,1,no,225738,1,0.000004,-0.39,_00036_,coded[6]
u_framer,probe_55,clk_nb,3,no,225738,55,0.000244,4.02,_00135_,state[3][2:0]
u_framer,probe_56,clk_nb,3,no,225738,55,0.000244,4.02,_00132_,state[0][2:0]
u_framer,probe_57,clk_nb,3,no,225738,59,0.000261,4.02,_00137_,state[5][2:0]
u_framer,probe_58,clk_nb,3,no,225738,55,0.000244,4.02,_00136_,state[4][2:0]
u_framer,probe_59,clk_nb,3,no,225738,59,0.000261,4.02,_00134_,state[2][2:0]
u_framer,probe_60,clk_nb,3,no,225738,55,0.000244,4.02,_00133_,state[1][2:0]
u_framer,probe_61,clk_nb,1,no,225738,2,0.000009,-0.39,_00027_,coded[5]
u_framer,probe_62,clk_nb,1,no,225738,1,0.000004,-0.39,_00018_,coded[4]
u_framer,probe_63,clk_nb,1,no,225738,1,0.000004,-0.39,_00009_,coded[3]
u_framer,probe_64,clk_nb,1,no,225738,2,0.000009,-0.39,_00000_,coded[2]
u_framer,probe_65,clk_nb,1,no,225738,1,0.000004,-0.39,_00067_,coded[1]
u_framer,probe_66,clk_nb,1,no,225738,1,0.000004,-0.39,_00058_,coded[0]
u_framer,probe_67,clk_nb,7,no,225738,9,0.000040,12.83,_00120_,acc[4][7:1]
u_framer,probe_68,clk_nb,1,no,225738,52,0.000230,-0.39,_00091_,buf_pend[7]
u_framer,probe_69,clk_nb,1,no,225738,52,0.000230,-0.39,_00090_,buf_pend[6]
u_framer,probe_70,clk_nb,1,no,225738,52,0.000230,-0.39,_00089_,buf_pend[5]
u_framer,probe_71,clk_nb,1,no,225738,52,0.000230,-0.39,_00088_,buf_pend[4]
u_framer,probe_72,clk_nb,1,no,225738,52,0.000230,-0.39,_00087_,buf_pend[3]
u_framer,probe_73,clk_nb,1,no,225738,52,0.000230,-0.39,_00086_,buf_pend[2]
u_framer,probe_74,clk_nb,1,no,225738,52,0.000230,-0.39,_00085_,buf_pend[1]
u_framer,probe_75,clk_nb,1,no,225738,52,0.000230,-0.39,_00084_,buf_pend[0]
u_framer,probe_76,clk_nb,35,yes,225738,1,0.000004,71.95,_00791_,hdr_bin[3][2:0] hdr_stamp[3][31:0]
u_framer,probe_77,clk_nb,35,yes,225738,1,0.000004,71.95,_00792_,hdr_bin[4][2:0] hdr_stamp[4][31:0]
u_framer,probe_78,clk_nb,35,yes,225738,2,0.000009,71.95,_00793_,hdr_bin[5][2:0] hdr_stamp[5][31:0]
u_framer,probe_79,clk_nb,1,no,225738,2,0.000009,-0.39,_00125_,live[1]
u_framer,probe_80,clk_nb,1,no,225738,3,0.000013,-0.39,_00126_,live[2]
u_framer,probe_81,clk_nb,1,no,225738,2,0.000009,-0.39,_00128_,live[4]
u_framer,probe_82,clk_nb,1,no,225738,3,0.000013,-0.39,_00129_,live[5]
u_framer,probe_83,clk_nb,1,no,225738,2,0.000009,-0.39,_00131_,live[7]
u_framer,probe_84,clk_nb,7,no,225738,7,0.000031,12.83,_00100_,count[0][6:0]
u_framer,probe_85,clk_nb,7,no,225738,5,0.000022,12.83,_00101_,count[1][6:0]
u_framer,probe_86,clk_nb,7,no,225738,10,0.000044,12.83,_00102_,count[2][6:0]
u_framer,probe_87,clk_nb,7,no,225738,5,0.000022,12.83,_00103_,count[3][6:0]
u_framer,probe_88,clk_nb,7,no,225738,6,0.000027,12.83,_00104_,count[4][6:0]
u_framer,probe_89,clk_nb,7,no,225738,9,0.000040,12.83,_00105_,count[5][6:0]
u_framer,probe_90,clk_nb,7,no,225738,7,0.000031,12.83,_00106_,count[6][6:0]
u_framer,probe_91,clk_nb,7,no,225738,6,0.000027,12.83,_00107_,count[7][6:0]
u_framer,probe_92,clk_nb,1,no,225738,2,0.000009,-0.39,_00124_,live[0]
u_framer,probe_93,clk_nb,64,yes,225738,1,0.000004,130.68,_00772_,fifo_mem[0][63:0]
u_framer,probe_94,clk_nb,64,yes,225738,1,0.000004,130.68,_00779_,fifo_mem[1][63:0]
u_framer,probe_95,clk_nb,64,yes,225738,1,0.000004,130.68,_00780_,fifo_mem[2][63:0]
u_framer,probe_96,clk_nb,64,yes,225738,1,0.000004,130.68,_00781_,fifo_mem[3][63:0]
u_framer,probe_97,clk_nb,64,yes,225738,1,0.000004,130.68,_00782_,fifo_mem[4][63:0]
u_framer,probe_98,clk_nb,64,yes,225738,1,0.000004,130.68,_00783_,fifo_mem[5][63:0]
u_framer,probe_99,clk_nb,64,yes,225738,1,0.000004,130.68,_00784_,fifo_mem[6][63:0]
u_framer,probe_100,clk_nb,64,yes,225738,1,0.000004,130.68,_00785_,fifo_mem[7][63:0]
u_framer,probe_101,clk_nb,64,yes,225738,1,0.000004,130.68,_00786_,fifo_mem[8][63:0]
u_framer,probe_102,clk_nb,64,yes,225738,1,0.000004,130.68,_00787_,fifo_mem[9][63:0]
u_framer,probe_103,clk_nb,64,yes,225738,1,0.000004,130.68,_00774_,fifo_mem[11][63:0]
u_framer,probe_104,clk_nb,1,no,225738,8,0.000035,-0.39,_06770_,hdr_chan[2]
u_framer,probe_105,clk_nb,1,no,225738,8,0.000035,-0.39,_06769_,hdr_chan[1]
u_pdet,probe_0,clk_nb,16,yes,225738,564,0.002498,32.58,_455_,holdoff_left[5][15:0]
u_pdet,probe_1,clk_nb,16,yes,225738,307,0.001360,32.62,_463_,holdoff_left[4][15:0]
u_pdet,probe_2,clk_nb,57,yes,225738,60,0.000266,117.81,_458_,dec_bin[2:0] dec_chan[2:0] dec_idx[5:0] dec_metric[12:0] dec_stamp[31:0]
u_pdet,probe_3,clk_nb,16,yes,225738,307,0.001360,32.62,_462_,holdoff_left[3][15:0]
u_pdet,probe_4,clk_nb,16,yes,225738,20257,0.089737,29.51,_001_,best_bin[2:0] best_metric[12:0]
u_pdet,probe_5,clk_nb,16,yes,225738,564,0.002498,32.58,_461_,holdoff_left[2][15:0]
u_pdet,probe_6,clk_nb,16,yes,225738,307,0.001360,32.62,_460_,holdoff_left[1][15:0]
u_pdet,probe_7,clk_nb,16,yes,225738,307,0.001360,32.62,_021_,holdoff_left[0][15:0]
u_pdet,probe_8,clk_nb,1,no,225738,55858,0.247446,-0.94,_459_,first
u_pdet,probe_9,clk_nb,16,yes,225738,307,0.001360,32.62,_457_,holdoff_left[7][15:0]
u_pdet,probe_10,clk_nb,16,yes,225738,307,0.001360,32.62,_456_,holdoff_left[6][15:0]
u_te,probe_0,clk_uwb,1,no,225376,225376,1.000000,-2.59,_4402_,epoch_valid
u_te,probe_1,clk_uwb,1,no,225376,225256,0.999468,-2.58,_4401_,table_done
u_te,probe_2,clk_uwb,70,yes,225376,225376,1.000000,-10.34,out_free,"epoch_data[71:56,53:0]"
u_te,probe_3,clk_uwb,67,yes,225376,0,0.000000,136.32,_0026_,held_bin[0][2:0] held_epoch[0][47:0] held_stamp[0][15:0]
u_te,probe_4,clk_uwb,67,yes,225376,0,0.000000,136.32,_0027_,held_bin[1][2:0] held_epoch[1][47:0] held_stamp[1][15:0]
u_te,probe_5,clk_uwb,67,yes,225376,0,0.000000,136.32,_0028_,held_bin[2][2:0] held_epoch[2][47:0] held_stamp[2][15:0]
u_te,probe_6,clk_uwb,67,yes,225376,0,0.000000,136.32,_0030_,held_bin[3][2:0] held_epoch[3][47:0] held_stamp[3][15:0]
u_te,probe_7,clk_uwb,67,yes,225376,0,0.000000,136.32,_0031_,held_bin[4][2:0] held_epoch[4][47:0] held_stamp[4][15:0]
u_te,probe_8,clk_uwb,67,yes,225376,0,0.000000,136.32,_0032_,held_bin[5][2:0] held_epoch[5][47:0] held_stamp[5][15:0]
u_te,probe_9,clk_uwb,67,yes,225376,0,0.000000,136.32,_0034_,held_bin[6][2:0] held_epoch[6][47:0] held_stamp[6][15:0]
u_te,probe_10,clk_uwb,67,yes,225376,0,0.000000,136.32,_0035_,held_bin[7][2:0] held_epoch[7][47:0] held_stamp[7][15:0]
u_te,probe_11,clk_uwb,3,no,225376,57,0.000253,3.98,_0067_,settle[2:0]
u_te.g_chan[0].u_chan,probe_0,clk_uwb,6,no,225376,128,0.000568,10.54,_480_,hop_chan[5:0]
u_te.g_chan[0].u_chan,probe_1,clk_uwb,48,yes,225376,79,0.000351,97.28,_002_,next[47:0]
u_te.g_chan[0].u_chan,probe_2,clk_uwb,48,yes,225376,79,0.000351,97.28,_008_,next_after[47:0]
u_te.g_chan[0].u_chan,probe_3,clk_uwb,8,no,225376,1,0.000004,14.93,_005_,entry[7:0]
u_te.g_chan[0].u_chan,probe_4,clk_uwb,16,yes,225376,79,0.000351,32.43,_009_,count[7:0] link[7:0]
u_te.g_chan[0].u_chan,probe_5,clk_uwb,9,no,225376,158,0.000701,17.10,_482_,hop_index[8:0]
u_te.g_chan[0].u_chan,probe_6,clk_uwb,6,no,225376,79,0.000351,10.54,_010_,hop_up[5:0]
u_te.g_chan[0].u_chan,probe_7,clk_uwb,1,no,225376,208,0.000923,-0.40,_486_,ready
u_te.g_chan[0].u_chan,probe_8,clk_uwb,1,no,225376,130,0.000577,-0.40,_485_,starting
u_te.g_chan[0].u_chan,probe_9,clk_uwb,1,no,225376,208,0.000923,-0.40,_484_,refill_want
u_te.g_chan[0].u_chan,probe_10,clk_uwb,1,no,225376,130,0.000577,-0.40,_483_,armed
u_te.g_chan[0].u_chan,probe_11,clk_uwb,1,no,225376,51,0.000226,-0.40,_011_,running
u_te.g_chan[0].u_chan,probe_12,clk_uwb,48,yes,225376,79,0.000351,97.28,_007_,prev[47:0]
u_te.g_chan[0].u_chan,probe_13,clk_uwb,8,no,225376,79,0.000351,14.92,_481_,taken[7:0]
u_te.g_chan[1].u_chan,probe_0,clk_uwb,6,no,225376,126,0.000559,10.54,_480_,hop_chan[5:0]
u_te.g_chan[1].u_chan,probe_1,clk_uwb,48,yes,225376,77,0.000342,97.28,_002_,next[47:0]
u_te.g_chan[1].u_chan,probe_2,clk_uwb,48,yes,225376,77,0.000342,97.28,_008_,next_after[47:0]
u_te.g_chan[1].u_chan,probe_3,clk_uwb,8,no,225376,1,0.000004,14.93,_005_,entry[7:0]
u_te.g_chan[1].u_chan,probe_4,clk_uwb,16,yes,225376,77,0.000342,32.43,_009_,count[7:0] link[7:0]
u_te.g_chan[1].u_chan,probe_5,clk_uwb,9,no,225376,154,0.000683,17.10,_482_,hop_index[8:0]
u_te.g_chan[1].u_chan,probe_6,clk_uwb,6,no,225376,77,0.000342,10.54,_010_,hop_up[5:0]
u_te.g_chan[1].u_chan,probe_7,clk_uwb,1,no,225376,204,0.000905,-0.40,_486_,ready
u_te.g_chan[1].u_chan,probe_8,clk_uwb,1,no,225376,128,0.000568,-0.40,_485_,starting
u_te.g_chan[1].u_chan,probe_9,clk_uwb,1,no,225376,204,0.000905,-0.40,_484_,refill_want
u_te.g_chan[1].u_chan,probe_10,clk_uwb,1,no,225376,128,0.000568,-0.40,_483_,armed
u_te.g_chan[1].u_chan,probe_11,clk_uwb,1,no,225376,51,0.000226,-0.40,_011_,running
u_te.g_chan[1].u_chan,probe_12,clk_uwb,48,yes,225376,77,0.000342,97.28,_007_,prev[47:0]
u_te.g_chan[1].u_chan,probe_13,clk_uwb,8,no,225376,77,0.000342,14.92,_481_,taken[7:0]
u_te.g_chan[2].u_chan,probe_0,clk_uwb,6,no,225376,142,0.000630,10.54,_480_,hop_chan[5:0]
u_te.g_chan[2].u_chan,probe_1,clk_uwb,48,yes,225376,93,0.000413,97.27,_002_,next[47:0]
u_te.g_chan[2].u_chan,probe_2,clk_uwb,48,yes,225376,93,0.000413,97.27,_008_,next_after[47:0]
u_te.g_chan[2].u_chan,probe_3,clk_uwb,8,no,225376,1,0.000004,14.93,_005_,entry[7:0]
u_te.g_chan[2].u_chan,probe_4,clk_uwb,16,yes,225376,93,0.000413,32.42,_009_,count[7:0] link[7:0]
u_te.g_chan[2].u_chan,probe_5,clk_uwb,9,no,225376,186,0.000825,17.10,_482_,hop_index[8:0]
u_te.g_chan[2].u_chan,probe_6,clk_uwb,6,no,225376,93,0.000413,10.54,_010_,hop_up[5:0]
u_te.g_chan[2].u_chan,probe_7,clk_uwb,1,no,225376,236,0.001047,-0.40,_486_,ready
u_te.g_chan[2].u_chan,probe_8,clk_uwb,1,no,225376,144,0.000639,-0.40,_485_,starting
u_te.g_chan[2].u_chan,probe_9,clk_uwb,1,no,225376,236,0.001047,-0.40,_484_,refill_want
u_te.g_chan[2].u_chan,probe_10,clk_uwb,1,no,225376,144,0.000639,-0.40,_483_,armed
u_te.g_chan[2].u_chan,probe_11,clk_uwb,1,no,225376,51,0.000226,-0.40,_011_,running
u_te.g_chan[2].u_chan,probe_12,clk_uwb,48,yes,225376,93,0.000413,97.27,_007_,prev[47:0]
u_te.g_chan[2].u_chan,probe_13,clk_uwb,8,no,225376,93,0.000413,14.92,_481_,taken[7:0]
u_te.g_chan[3].u_chan,probe_0,clk_uwb,6,no,225376,96,0.000426,10.54,_480_,hop_chan[5:0]
u_te.g_chan[3].u_chan,probe_1,clk_uwb,48,yes,225376,47,0.000209,97.29,_002_,next[47:0]
u_te.g_chan[3].u_chan,probe_2,clk_uwb,48,yes,225376,47,0.000209,97.29,_008_,next_after[47:0]
u_te.g_chan[3].u_chan,probe_3,clk_uwb,8,no,225376,1,0.000004,14.93,_005_,entry[7:0]
u_te.g_chan[3].u_chan,probe_4,clk_uwb,16,yes,225376,47,0.000209,32.43,_009_,count[7:0] link[7:0]
u_te.g_chan[3].u_chan,probe_5,clk_uwb,9,no,225376,94,0.000417,17.11,_482_,hop_index[8:0]
u_te.g_chan[3].u_chan,probe_6,clk_uwb,6,no,225376,47,0.000209,10.55,_010_,hop_up[5:0]
u_te.g_chan[3].u_chan,probe_7,clk_uwb,1,no,225376,144,0.000639,-0.40,_486_,ready
u_te.g_chan[3].u_chan,probe_8,clk_uwb,1,no,225376,98,0.000435,-0.40,_485_,starting
u_te.g_chan[3].u_chan,probe_9,clk_uwb,1,no,225376,144,0.000639,-0.40,_484_,refill_want
u_te.g_chan[3].u_chan,probe_10,clk_uwb,1,no,225376,98,0.000435,-0.40,_483_,armed
u_te.g_chan[3].u_chan,probe_11,clk_uwb,1,no,225376,51,0.000226,-0.40,_011_,running
u_te.g_chan[3].u_chan,probe_12,clk_uwb,48,yes,225376,47,0.000209,97.29,_007_,prev[47:0]
u_te.g_chan[3].u_chan,probe_13,clk_uwb,8,no,225376,47,0.000209,14.92,_481_,taken[7:0]
u_te.g_chan[4].u_chan,probe_0,clk_uwb,6,no,225376,110,0.000488,10.54,_482_,hop_chan[5:0]
u_te.g_chan[4].u_chan,probe_1,clk_uwb,48,yes,225376,61,0.000271,97.29,_002_,next[47:0]
u_te.g_chan[4].u_chan,probe_2,clk_uwb,48,yes,225376,61,0.000271,97.29,_008_,next_after[47:0]
u_te.g_chan[4].u_chan,probe_3,clk_uwb,8,no,225376,1,0.000004,14.93,_005_,entry[7:0]
u_te.g_chan[4].u_chan,probe_4,clk_uwb,16,yes,225376,61,0.000271,32.43,_009_,count[7:0] link[7:0]
u_te.g_chan[4].u_chan,probe_5,clk_uwb,9,no,225376,122,0.000541,17.10,_484_,hop_index[8:0]
u_te.g_chan[4].u_chan,probe_6,clk_uwb,6,no,225376,61,0.000271,10.54,_010_,hop_up[5:0]
u_te.g_chan[4].u_chan,probe_7,clk_uwb,1,no,225376,172,0.000763,-0.40,_488_,ready
u_te.g_chan[4].u_chan,probe_8,clk_uwb,1,no,225376,112,0.000497,-0.40,_487_,starting
u_te.g_chan[4].u_chan,probe_9,clk_uwb,1,no,225376,172,0.000763,-0.40,_486_,refill_want
u_te.g_chan[4].u_chan,probe_10,clk_uwb,1,no,225376,112,0.000497,-0.40,_485_,armed
u_te.g_chan[4].u_chan,probe_11,clk_uwb,1,no,225376,51,0.000226,-0.40,_011_,running
u_te.g_chan[4].u_chan,probe_12,clk_uwb,48,yes,225376,61,0.000271,97.29,_007_,prev[47:0]
u_te.g_chan[4].u_chan,probe_13,clk_uwb,8,no,225376,61,0.000271,14.92,_483_,taken[7:0]
u_te.g_chan[5].u_chan,probe_0,clk_uwb,6,no,225376,61,0.000271,10.54,_478_,hop_chan[5:0]
u_te.g_chan[5].u_chan,probe_1,clk_uwb,48,yes,225376,12,0.000053,97.31,_002_,next[47:0]
u_te.g_chan[5].u_chan,probe_2,clk_uwb,48,yes,225376,12,0.000053,97.31,_008_,next_after[47:0]
u_te.g_chan[5].u_chan,probe_3,clk_uwb,8,no,225376,1,0.000004,14.93,_005_,entry[7:0]
u_te.g_chan[5].u_chan,probe_4,clk_uwb,16,yes,225376,12,0.000053,32.44,_009_,count[7:0] link[7:0]
u_te.g_chan[5].u_chan,probe_5,clk_uwb,9,no,225376,24,0.000106,17.11,_480_,hop_index[8:0]
u_te.g_chan[5].u_chan,probe_6,clk_uwb,6,no,225376,12,0.000053,10.55,_010_,hop_up[5:0]
u_te.g_chan[5].u_chan,probe_7,clk_uwb,1,no,225376,75,0.000333,-0.40,_484_,ready
u_te.g_chan[5].u_chan,probe_8,clk_uwb,1,no,225376,64,0.000284,-0.40,_483_,starting
u_te.g_chan[5].u_chan,probe_9,clk_uwb,1,no,225376,75,0.000333,-0.40,_482_,refill_want
u_te.g_chan[5].u_chan,probe_10,clk_uwb,1,no,225376,64,0.000284,-0.40,_481_,armed
u_te.g_chan[5].u_chan,probe_11,clk_uwb,1,no,225376,52,0.000231,-0.40,_011_,running
u_te.g_chan[5].u_chan,probe_12,clk_uwb,48,yes,225376,12,0.000053,97.31,_007_,prev[47:0]
u_te.g_chan[5].u_chan,probe_13,clk_uwb,8,no,225376,12,0.000053,14.93,_479_,taken[7:0]
u_te.g_chan[6].u_chan,probe_0,clk_uwb,6,no,225376,106,0.000470,10.54,_483_,hop_chan[5:0]
u_te.g_chan[6].u_chan,probe_1,clk_uwb,48,yes,225376,57,0.000253,97.29,_002_,next[47:0]
u_te.g_chan[6].u_chan,probe_2,clk_uwb,48,yes,225376,57,0.000253,97.29,_008_,next_after[47:0]
u_te.g_chan[6].u_chan,probe_3,clk_uwb,8,no,225376,1,0.000004,14.93,_005_,entry[7:0]
u_te.g_chan[6].u_chan,probe_4,clk_uwb,16,yes,225376,57,0.000253,32.43,_009_,count[7:0] link[7:0]
u_te.g_chan[6].u_chan,probe_5,clk_uwb,9,no,225376,114,0.000506,17.11,_485_,hop_index[8:0]
u_te.g_chan[6].u_chan,probe_6,clk_uwb,6,no,225376,57,0.000253,10.54,_010_,hop_up[5:0]
u_te.g_chan[6].u_chan,probe_7,clk_uwb,1,no,225376,164,0.000728,-0.40,_489_,ready
u_te.g_chan[6].u_chan,probe_8,clk_uwb,1,no,225376,108,0.000479,-0.40,_488_,starting
u_te.g_chan[6].u_chan,probe_9,clk_uwb,1,no,225376,164,0.000728,-0.40,_487_,refill_want
u_te.g_chan[6].u_chan,probe_10,clk_uwb,1,no,225376,108,0.000479,-0.40,_486_,armed
u_te.g_chan[6].u_chan,probe_11,clk_uwb,1,no,225376,51,0.000226,-0.40,_011_,running
u_te.g_chan[6].u_chan,probe_12,clk_uwb,48,yes,225376,57,0.000253,97.29,_007_,prev[47:0]
u_te.g_chan[6].u_chan,probe_13,clk_uwb,8,no,225376,57,0.000253,14.92,_484_,taken[7:0]
u_te.g_chan[7].u_chan,probe_0,clk_uwb,6,no,225376,139,0.000617,10.54,_480_,hop_chan[5:0]
u_te.g_chan[7].u_chan,probe_1,clk_uwb,48,yes,225376,90,0.000399,97.27,_002_,next[47:0]
u_te.g_chan[7].u_chan,probe_2,clk_uwb,48,yes,225376,90,0.000399,97.27,_008_,next_after[47:0]
u_te.g_chan[7].u_chan,probe_3,clk_uwb,8,no,225376,1,0.000004,14.93,_005_,entry[7:0]
u_te.g_chan[7].u_chan,probe_4,clk_uwb,16,yes,225376,90,0.000399,32.42,_009_,count[7:0] link[7:0]
u_te.g_chan[7].u_chan,probe_5,clk_uwb,9,no,225376,180,0.000799,17.10,_482_,hop_index[8:0]
u_te.g_chan[7].u_chan,probe_6,clk_uwb,6,no,225376,90,0.000399,10.54,_010_,hop_up[5:0]
u_te.g_chan[7].u_chan,probe_7,clk_uwb,1,no,225376,230,0.001021,-0.40,_486_,ready
u_te.g_chan[7].u_chan,probe_8,clk_uwb,1,no,225376,141,0.000626,-0.40,_485_,starting
u_te.g_chan[7].u_chan,probe_9,clk_uwb,1,no,225376,230,0.001021,-0.40,_484_,refill_want
u_te.g_chan[7].u_chan,probe_10,clk_uwb,1,no,225376,141,0.000626,-0.40,_483_,armed
u_te.g_chan[7].u_chan,probe_11,clk_uwb,1,no,225376,51,0.000226,-0.40,_011_,running
u_te.g_chan[7].u_chan,probe_12,clk_uwb,48,yes,225376,90,0.000399,97.27,_007_,prev[47:0]
u_te.g_chan[7].u_chan,probe_13,clk_uwb,8,no,225376,90,0.000399,14.92,_481_,taken[7:0]
u_vit,probe_0,clk_nb,4,no,225738,114,0.000505,6.22,_2391_,vit_bit vit_chan[2:0]
u_vit,probe_1,clk_nb,3,no,225738,114,0.000505,4.01,_0190_,fifo_rd_ptr[2:0]
u_vit,probe_2,clk_nb,1,no,225738,1010,0.004474,-0.40,_2390_,phase[0]
u_vit,probe_3,clk_nb,3,no,225738,1010,0.004474,3.99,_2389_,phase[3:1]
u_vit,probe_4,clk_nb,3,no,225738,114,0.000505,4.01,_2388_,fifo_wr_ptr[2:0]
u_vit,probe_5,clk_nb,69,yes,225738,32,0.000142,141.68,_0202_,store_phase[1][1:0] store_pm[1][63:0] store_word[1][2:0]
u_vit,probe_6,clk_nb,76,yes,225738,64,0.000284,157.08,_0002_,best1_idx[3:0] best1_pm[0][7:0] best1_pm[1][7:0] best1_pm[2][7:0] best1_pm[3][7:0] cur_word[23:0] sram_wdata[15:0]
u_vit,probe_7,clk_nb,12,no,225738,64,0.000284,23.85,fifo_pop,in_chan[2:0] in_first in_sb[7:0]
u_vit,probe_8,clk_nb,69,yes,225738,32,0.000142,141.68,_0204_,store_phase[3][1:0] store_pm[3][63:0] store_word[3][2:0]
u_vit,probe_9,clk_nb,47,yes,225738,64,0.000284,95.78,_0001_,bm[0][4:0] bm[1][4:0] bm[2][4:1] bm[3][4:1] chan[2:0] part[15:0] steps[4:0] word_phase[1:0] word_ptr[2:0]
u_vit,probe_10,clk_nb,8,no,225738,64,0.000284,15.03,_0000_,dec[7:0]
u_vit,probe_11,clk_nb,8,no,225738,0,0.000000,15.04,_0181_,store_part[15:8]
u_vit,probe_12,clk_nb,12,no,225738,8,0.000035,23.85,_0197_,fifo_mem[4][11:0]
u_vit,probe_13,clk_nb,8,no,225738,0,0.000000,15.04,_0189_,store_part[7:0]
u_vit,probe_14,clk_nb,8,no,225738,11,0.000049,15.04,_0180_,store_part[31:24]
u_vit,probe_15,clk_nb,12,no,225738,8,0.000035,23.85,_0196_,fifo_mem[3][11:0]
u_vit,probe_16,clk_nb,8,no,225738,11,0.000049,15.04,_0188_,store_part[23:16]
u_vit,probe_17,clk_nb,69,yes,225738,0,0.000000,141.70,_0208_,store_phase[7][1:0] store_pm[7][63:0] store_word[7][2:0]
u_vit,probe_18,clk_nb,8,no,225738,0,0.000000,15.04,_0179_,store_part[47:40]
u_vit,probe_19,clk_nb,8,no,225738,0,0.000000,15.04,_0187_,store_part[39:32]
u_vit,probe_20,clk_nb,8,no,225738,11,0.000049,15.04,_0178_,store_part[63:56]
u_vit,probe_21,clk_nb,8,no,225738,11,0.000049,15.04,_0186_,store_part[55:48]
u_vit,probe_22,clk_nb,8,no,225738,0,0.000000,15.04,_0177_,store_part[79:72]
u_vit,probe_23,clk_nb,8,no,225738,0,0.000000,15.04,_0185_,store_part[71:64]
u_vit,probe_24,clk_nb,8,no,225738,0,0.000000,15.04,_0176_,store_part[95:88]
u_vit,probe_25,clk_nb,12,no,225738,8,0.000035,23.85,_0195_,fifo_mem[2][11:0]
u_vit,probe_26,clk_nb,20,yes,225738,64,0.000284,41.47,_0019_,best2_idx[0][1:0] best2_idx[1][1:0] best2_pm[0][7:0] best2_pm[1][7:0]
u_vit,probe_27,clk_nb,69,yes,225738,0,0.000000,141.70,_0207_,store_phase[6][1:0] store_pm[6][63:0] store_word[6][2:0]
u_vit,probe_28,clk_nb,69,yes,225738,0,0.000000,141.70,_0206_,store_phase[5][1:0] store_pm[5][63:0] store_word[5][2:0]
u_vit,probe_29,clk_nb,69,yes,225738,0,0.000000,141.70,_0205_,store_phase[4][1:0] store_pm[4][63:0] store_word[4][2:0]
u_vit,probe_30,clk_nb,8,no,225738,0,0.000000,15.04,_0184_,store_part[87:80]
u_vit,probe_31,clk_nb,69,yes,225738,0,0.000000,141.70,_0201_,store_phase[0][1:0] store_pm[0][63:0] store_word[0][2:0]
u_vit,probe_32,clk_nb,69,yes,225738,0,0.000000,141.70,_0203_,store_phase[2][1:0] store_pm[2][63:0] store_word[2][2:0]
u_vit,probe_33,clk_nb,8,no,225738,0,0.000000,15.04,_0175_,store_part[111:104]
u_vit,probe_34,clk_nb,8,no,225738,0,0.000000,15.04,_0183_,store_part[103:96]
u_vit,probe_35,clk_nb,8,no,225738,0,0.000000,15.04,_0174_,store_part[127:120]
u_vit,probe_36,clk_nb,8,no,225738,0,0.000000,15.04,_0182_,store_part[119:112]
u_vit,probe_37,clk_nb,9,no,225738,512,0.002268,17.20,_0172_,read_ptr[2:0] sram_addr[5:0]
u_vit,probe_38,clk_nb,64,yes,225738,128,0.000567,130.60,_0020_,pm[0][7:0] pm[1][7:0] pm[2][7:0] pm[3][7:0] pm[4][7:0] pm[5][7:0] pm[6][7:0] pm[7][7:0]
u_vit,probe_39,clk_nb,24,yes,225738,448,0.001985,47.60,_0005_,read_word[23:0]
u_vit,probe_40,clk_nb,12,no,225738,8,0.000035,23.85,_0200_,fifo_mem[7][11:0]
u_vit,probe_41,clk_nb,12,no,225738,8,0.000035,23.85,_0199_,fifo_mem[6][11:0]
u_vit,probe_42,clk_nb,12,no,225738,8,0.000035,23.85,_0194_,fifo_mem[1][11:0]
u_vit,probe_43,clk_nb,3,no,225738,576,0.002552,4.00,_0173_,state[2:0]
u_vit,probe_44,clk_nb,12,no,225738,8,0.000035,23.85,_0193_,fifo_mem[0][11:0]
u_vit,probe_45,clk_nb,12,no,225738,8,0.000035,23.85,_0198_,fifo_mem[5][11:0]
u_vit,probe_46,clk_nb,5,no,225738,82,0.000363,8.42,_2398_,store_steps[1][4:0]
u_vit,probe_47,clk_nb,5,no,225738,50,0.000221,8.42,_2397_,store_steps[2][4:0]
u_vit,probe_48,clk_nb,5,no,225738,82,0.000363,8.42,_2396_,store_steps[3][4:0]
u_vit,probe_49,clk_nb,5,no,225738,50,0.000221,8.42,_2395_,store_steps[4][4:0]
u_vit,probe_50,clk_nb,5,no,225738,50,0.000221,8.42,_2394_,store_steps[5][4:0]
u_vit,probe_51,clk_nb,5,no,225738,50,0.000221,8.42,_0209_,store_steps[0][4:0]
u_vit,probe_52,clk_nb,5,no,225738,50,0.000221,8.42,_2393_,store_steps[6][4:0]
u_vit,probe_53,clk_nb,5,no,225738,50,0.000221,8.42,_2392_,store_steps[7][4:0]
