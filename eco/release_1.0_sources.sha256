deb0a3a6356e3b96890425961f3aaa4658e3a6a2649c8b8b565ef6cc88c2d0e0  rtl/pfe.v
3e73ee88b2cac6ca3f7c14cb00d9801bed0fe05805f44417ccfec2d24663b4e8  rtl/pfe_acc_alloc.v
10b4271b28c651bc6fc84d68382703355700eb0c71c72575826fe8a1c06d20e1  rtl/pfe_acc_memory.v
9b5d7acac74c533d55ef8a88e69c34509f8254f71733677c01987ebcd67752ed  rtl/pfe_acc_retire.v
6efd148071abb0613d249b1c613fae7c5c838b5530bb6132e50345f3ea1bfd1d  rtl/pfe_acc_search.v
cf897fd520466094ea47412440b5c2df536d6d4db136f1cd018cfd97b2a0193a  rtl/pfe_acc_table.v
f00de02e5b51f545c0fa07439427f2c0d5f3150caee898dab96f60fc97a4bcfb  rtl/pfe_acc_write_queue.v
253884de70726ec62693768143aa05c01c0eb270451f568ba7ef8cf5fa812855  rtl/pfe_burst_queue.v
6c2e4e3311c1295dbfe843c55f2a5c7985bfcb941afd3e06d734f25124d877b0  rtl/pfe_cfg_endpoint.v
6c036a8423d2f5af2245e1ad61a9e9b958b078c202d6b4316934101d572acb40  rtl/pfe_clock_gate.v
d7f205de3e41d8883dc7698fadf4322f7611d3000ed51745c0137659abe59650  rtl/pfe_lookup_queue.v
0d39f10c9b77afd3f99998a0bd28e97b1b1856c052db307b21a52e8a1de9e8c5  rtl/pfe_mem_acc_footprint.v
a7e5e6a7816c66a6782d04bb04952437003175566bde711919b8331691d9469b  rtl/pfe_mem_acc_trigger.v
002188d709372fab153425668cd0f789ad5a1b2dd4851158d595d5840ae8a8da  rtl/pfe_mem_pt_footprint.v
f225f4177ddee868af47892ea8903b4548817dd600e18b8f9d60fa3935d1ca69  rtl/pfe_mem_pt_tag.v
c5ba5ddcab1fbcb88eb9ffbabe041ba3678f9f592dc8ae712b5379a7f56bdcd9  rtl/pfe_obs_input.v
05889df65aefe21b5d53a1d92e6b7c9ce8a060f33156c4f1e0b2e32491c6485c  rtl/pfe_pattern_table.v
00ee8cbd69db6e3060760fcbd5fe18bbcd01f45341bb47695078a55e197b86fe  rtl/pfe_pt_bank.v
ee82cf8bbbdc8235891dde9b7963d6633590a568d93933de9b7cec66e3503028  rtl/pfe_pt_bank_arbiter.v
5dcd74c653268b675b897dc0e8a091b0432feb2a86b6f625fe1bef15db61bb7f  rtl/pfe_pt_footprint_ways.v
5252a710441536ac35dbb8d4f010b89ea262fc24325313ff7080c988025a62a3  rtl/pfe_pt_tag_ways.v
bc88a6972a31372c4e70a3262cbe1babee7d55246d3caa33068141d9218e9653  rtl/pfe_pt_vote.v
46c67e4ab4176bfbec3056ba47940b52ef2f2ab39e1fce102f0617209aea18c9  rtl/pfe_reg_block.v
eecef9d0544f393738621f597755330612300647fa2bfa9e60ff06ab2c136314  rtl/pfe_reset_sync.v
cb9f5f2b8086864d9d91e65b6a1b0b644e7788694d3e5ae1873e9e6a21c98e14  rtl/pfe_sync.v
4c1e9ca680320e7b663ac80995a368971c1a786fb8349e11498987b03dae29c1  rtl/pfe_train_queue.v
e43f58e5b8f35219542db51c38e8bcea684f83f68a361a2a90568e140aab84f1  tb/pfe_ref_model.sv
72717a86e88ae32637c485d9c7f22562c3225861151c3ce99e1bb5ad39a8a6c7  tb/pfe_tb.sv
c5c7e0c34657b50e215e459c556340590c00bcf35eb395907f983c1b6861a41b  tb/reset_x_tb.sv
a06f3ad08c1b5bbe9b54e83fb43729a151d92a5a16754cd61a9e0df8a442ca8b  tb/scan_shift_tb.sv
ee121d29a16bcc845a982b9764d0f3765d3f34cfcd5f3ea8a2dc9511e9dc1f99  models/fakeram7_64x28.v
6823060eec97afe613871ba853559208eb24c442565e6372c07a3e01434241f7  models/fakeram_256x128.v
5c615da96ca26cf43b334e52ed9dcd26ec2b4e673de60f1f74ab307d7175ffcc  models/fakeram_256x64.v
684140fbd2d374f8e93942b3be8f6ba3d655b431e8f33627d6141e2094aca9f5  models/fakeregfile_64x64.v
3868b083e52d60606cc66f057356bc5309ec46fd9ea1b2eceaaa2f805040b54c  constraints/pfe_func.sdc
b673e7334471c2440a18239c19cf865937470a280c99f0e55914adef7bdcb4f2  constraints/pfe_shift.sdc
5301318e331228e70f7d7868b97bbe642d11d3133228318f169a02ea0e76b2d9  flow/cts.tcl
4473cf3b49438876da368a88034e6fa81a75e2de12497b4dec15c66425c0d878  flow/eco.tcl
289a4bf49e9b01ed0c95dd03f82a58115d39e724a84f9b0da3218fc145f927de  flow/finish.tcl
ec0dbf72f3296c9b0243f16da5b6a17aa040986e387bc3c4f7bd34e94311df32  flow/floorplan.tcl
21543b0557e29f3ea544c661210587771dfe735efd0d024794b34d86f90c095f  flow/global_route.tcl
036f2aad0d4d7033be55ef7d4b7c6b490b95c7cbdc669724b139da9fe4484939  flow/handoff_sdc.tcl
84a0cdf2a800856de06df49c47582203a0b93c80d3aad4176423e7609a0c8550  flow/pdn.tcl
36a5e939aa78e8d3dfc9e47faea7255e014d40323cd5a1d02d322f95749cd2ec  flow/picture.tcl
6f9ce9693690bddaca0021b0282bf81d54940fc36bf6b6d5a04d680596ea632f  flow/pins.tcl
ef106b3f0593c9fcd68a900bbec193c02fe9f0ac32f3cb4b831d2f62c46c94ee  flow/place.tcl
6216f9a272e0d609916430901803dab43353270fcfb378eec41ee7e7f3c12330  flow/route.tcl
7159d4dd102de5b11258537794a10b35616f3e3721ab6cb47125b7dbef06840f  flow/scan_stitch.tcl
5504effa0c3232aaf10b6244ad0a3d233d77136769ec0d2fc942f87990ef0a78  flow/scan_swap.tcl
f5475ceef61622809844eb556aff22d5da3280d313491d588b48ac8c506b6445  flow/settings.tcl
f73c6ca97e67500cdd6d20954eb808ec41021fe81db36d43689558866e56533f  flow/setup.tcl
213e53f277457624c7a603581cb6898ebfb2e7a6b872ad5e7d7750cfc54a6708  flow/views.tcl
bf13da64e4aa4aaae075f260bda8c7c490cca335ab031fb5e85d08e752e1e83f  tools/synth.tcl
736065bccd3a9745dfd4fc724534e3d49217587c93adc056337e3059242d1a81  tools/pnr_settings.tcl
303e7f465094372eca4fb5080a7c17598fabd9c308d18f8c532b67fcf3f84746  design.json
61b0a582745dea5127edb24f1669f999291f2d67a38dd2e633a220cb9a419627  scripts/merge_gds.py
