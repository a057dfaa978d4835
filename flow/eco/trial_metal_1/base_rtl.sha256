b99bef712a74fa4b699497dda9580bd4835e4f84a14692e96463442ef5c755f7  rtl/jaluit_sre.sv
85a786d1e8b411e8f66728c2dac5f907fc111a3e4fb30079f04ca024d914aa17  rtl/sre_booth_multiplier.sv
42c0241704ec404c4cabb835d31f10ed4ffdb761a4eea00a02afe3484ae6339c  rtl/sre_clock_gate.sv
0e4cb6259523eb3b894750ec9b84aa25af3f6735e3f74dd63b0095715cd7d665  rtl/sre_config_regs.sv
0879d8b6c41c08858b231c0f94edd825972a02ddc6a7d01f16c1517296eb9d6e  rtl/sre_fusion.sv
022b4ec59e8da4e08cfe469587b43cb6d18223cf495f0adc4c93f8dd0b2c43d5  rtl/sre_interpolator.sv
0be066c1b3a1f4d8278e55cf2c35357baf780fd4fa5fc078b59bf15cf292615b  rtl/sre_line_buffer.sv
19facf87bfaf83e32d3052535e32bbe2015af42b836fd801a75f56b0c577d970  rtl/sre_match_array.sv
1be2675bca9e12d6da43c9a83410a774c6efb0110ace837d2e09a5cf54509823  rtl/sre_match_lane.sv
c7c1dc48a893008eea2fa76dd88ac8a6b6cd444243aa579567cc09c9490c017c  rtl/sre_match_merge.sv
a0b220c6d7c063cc24229a2366b775690f247c0a7c05c53015e5d295a737dab2  rtl/sre_metal_bit.sv
9e620665e3b616ac812708c69a2da2dcb7e631758f0068eb1d0b7797b0ccaeef  rtl/sre_output_formatter.sv
a8a7c79afcaedb59499a0c275668a4493b792205ba27220a217109dd4bd4cebb  rtl/sre_packet_decoder.sv
ce174793e28d80c3003ffe0e71a0f0696d9ededf70edbd3450ec0bdffe80404e  rtl/sre_pixel_filter.sv
1948bb807ae1759eda2e7c1467d41c45c04dbe05ef533ea71f81780fba24c687  rtl/sre_pkg.sv
b5e3334656734ff59b9dc22e5b65a7f1a5f6d5b1a6e458d0a4dc8b5991bc5a7b  rtl/sre_ram_256x128.sv
7314f5cbdb5a18ad8ed9c1d1f45257097eb24cad516498db82b4140ac92d4d52  rtl/sre_ram_256x64.sv
f762de844b42f9a47dc89869b1c0386d3ce748b1deb4fb0e45a1c76fa385bb0e  rtl/sre_refiner.sv
44ed6e9088fb30948114ded3746b751cf1c10c907775bde5ffdbb71de6ff4203  rtl/sre_regfile_128x64.sv
462486d41b424f634fea5a8cf1d1ca92a0526626c4c87aa70f2f2c6b7d7aacc6  rtl/sre_reset_sync.sv
d9c94b1c215be35386dd9d4868da4fab8206226123bda446083ff45bb77a673e  rtl/sre_residual_filter.sv
3b5df4f41275760710355ec095cac034609b49cb21fd58dc6d4f41dc3053a77b  rtl/sre_skid_buffer.sv
1a586d3dceefcddc1adc78f337bb25ac33ca79f19fffd3378acd95155ddec186  rtl/sre_stripe_control.sv
c1e0e9ae85279ac490bde3d677286e512d3575dc967c51d33debd497990e05c6  rtl/sre_weight_divider.sv
