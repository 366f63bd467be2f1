run,date,commit,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,router_drc,cell_area_um2,record
place-1,2026-12-23,e48b2ac,place,-0.1537,-33.264,,,,,2026-12-23-placement.rst
place-5,2026-12-23,e5b20c6,place,0.0219,0.0,,0,,14839.5,2026-12-23-placement.rst
route-1,2026-12-23,da1cb67,eco,-0.0252,-1.253,0.0063,0,0,16743.6,2026-12-23-route.rst
grt-2,2026-12-23,dc10968,grt,-0.0719,-39.739,0.0060,0,,16559.0,2026-12-23-route.rst
route-3,2026-12-23,c3ccedc,eco,0.0388,0.0,0.0061,0,0,16727.4,2026-12-23-route.rst
signoff-1,2026-12-23,3b91443,signoff,0.0201,0.0,-0.1764,0,0,,2026-12-23-signoff.rst
route-4,2026-12-23,aef98f4,eco,0.0281,0.0,0.0062,0,0,16575.2,2026-12-23-route.rst
signoff-2,2026-12-23,2149cbe,signoff,0.0195,0.0,0.0060,0,0,16736,2026-12-23-freeze.rst
ir-1,2026-12-23,f3203b1,signoff-ir,,,,,,,2026-12-23-freeze.rst
ir-4,2026-12-23,a8a2e28,signoff-ir,,,,,,,2026-12-23-freeze.rst
place-6,2026-12-23,a8a2e28,place,0.0366,0.0,,0,,14545.4,2026-12-23-freeze.rst
route-5,2026-12-23,a8a2e28,eco,0.0544,0.0,0.0066,0,0,,2026-12-23-freeze.rst
signoff-3,2026-12-23,65ea751,signoff,0.0635,0.0,0.0055,0,0,16707.9,2026-12-23-signoff.rst
synth-fill,2026-12-24,dec603d,synth,-0.1318,-17.199,,,,13124.5,2026-12-24-fill.rst
route-6,2026-12-24,ece496c,eco,0.0229,0.0,0.0062,,0,,2026-12-24-ahb-reset.rst
synth-drop-1,2026-12-24,86a1040,synth,-0.1587,-75.285,,,,14281.2,2026-12-24-drop-rtl.rst
synth-drop-2,2026-12-24,38e6959,synth,-0.1567,-65.092,,,,14302.7,2026-12-24-drop-rtl.rst
final-dry-1,2026-12-23,f92e273,eco,0.0194,0.0,0.0060,0,0,,2026-12-23-final-flow.rst
final-trial-d70,2026-12-24,00a1c45,grt,-0.0292,-5.240,,2815,,,2026-12-24-final-trial.rst
final-trial-d78,2026-12-24,00a1c45,grt,-0.2860,-40.502,,3067,,,2026-12-24-final-trial.rst
final-trial-d80,2026-12-24,00a1c45,grt,0.0031,0.0,,990,,,2026-12-24-final-trial.rst
final-trial-d85,2026-12-24,00a1c45,grt,-0.0650,-3.995,,677,,,2026-12-24-final-trial.rst
final-trial-d82a,2026-12-24,00a1c45,cts,,,,,,,2026-12-24-final-trial.rst
final-trial-d82,2026-12-24,c6da536,grt,0.0159,0.0,,634,,,2026-12-24-final-trial.rst
final-trial-route,2026-12-24,c6da536,eco,0.0275,0.0,0.0059,0,0,,2026-12-24-final-trial.rst
final-trial-signoff,2026-12-24,c6da536,signoff,0.0363,0.0,0.0048,,0,,2026-12-24-final-trial.rst
final-dry-2,2026-12-24,c6da536,eco,0.0255,0.0,0.0066,221,0,,2026-12-23-final-flow.rst
final-dry-2-routed,2026-12-24,c6da536,signoff,0.0334,0.0,0.0058,,0,,2026-12-23-final-flow.rst
signoff-4,2026-12-24,d5a8ae6,signoff,0.0308,0.0,0.0044,,0,16751.9,2026-12-24-signoff.rst
final-route-1,2026-12-24,c61a137,eco,0.0322,0.0,0.0048,,0,,2026-12-24-signoff.rst
signoff-5,2026-12-24,9223bf5,signoff,0.0449,0.0,0.0026,,0,18520.4,2026-12-24-final-signoff.rst
release-1-base,2026-12-24,b495587,signoff,0.0308,0.0,0.0044,,0,16751.9,2026-12-24-release.rst
release-1-final,2026-12-24,f68574d,signoff,0.0449,0.0,0.0026,,0,18520.4,2026-12-24-release.rst
hold-trial-1,2026-12-24,71975f9,slack,0.0450,0.0,0.0036,,,,2026-12-24-final-signoff.rst
area-1-medium,2026-12-25,65f5954,place,0.0351,0.0,,,,16877.0,2026-12-25-area.rst
area-1,2026-12-25,077315a,place,0.0297,0.0,,,,16622.9,2026-12-25-area.rst
synth-frozen-2,2026-12-25,65f5954,synth,-0.1795,-86.266,,,,12894.7,2026-12-25-fill.rst
synth-fill4,2026-12-25,a07dcdf,synth,-0.1070,-29.535,,,,13091.1,2026-12-25-fill.rst
synth-fill4-review,2026-12-25,28343df,synth,-0.0883,-24.754,,,,13122.8,2026-12-25-fill.rst
phys-1,2026-12-25,65f5954,slack,0.0449,0.0,0.0026,,,,2026-12-25-physical.rst
phys-2,2026-12-25,09462f3,slack,0.0449,0.0,0.0036,,,,2026-12-25-physical.rst
cts-ndr-none,2026-12-25,09462f3,finish,0.0036,0.0,0.0001,,,,2026-12-25-physical.rst
cts-dist30,2026-12-25,09462f3,finish,-0.0866,-3.488,-0.0057,,,,2026-12-25-physical.rst
cts-buf16,2026-12-25,09462f3,finish,0.0141,0.0,0.0043,,,,2026-12-25-physical.rst
phys-3,2026-12-25,f3da32a,slack,0.0276,0.0,0.0061,,,,2026-12-25-physical.rst
phys-4,2026-12-25,f3da32a,slack,0.0308,0.0,0.0056,,,,2026-12-25-physical.rst
threads-base-8,2026-12-25,65f5954,eco,0.0229,0.0,0.0062,,,,2026-12-25-physical.rst
threads-base-4,2026-12-25,65f5954,eco,0.0229,0.0,0.0062,,,,2026-12-25-physical.rst
threads-final-4,2026-12-25,f3da32a,eco,0.0140,0.0,0.0062,,,,2026-12-25-physical.rst
phys-5,2026-12-25,f3da32a,slack,0.0280,0.0,0.0079,,,,2026-12-25-physical.rst
phys-6,2026-12-25,f3da32a,slack,0.0273,0.0,0.0098,,,,2026-12-25-physical.rst
sdc-final,2026-12-25,722bd63,slack,0.0277,0.0,0.0062,,,,2026-12-25-physical.rst
sdc-base,2026-12-25,722bd63,slack,0.0308,0.0,0.0050,,,,2026-12-25-physical.rst
phys-7,2026-12-25,6ce1f71,slack,0.0277,0.0,0.0061,,,,2026-12-25-physical.rst
phys-8,2026-12-25,6ce1f71,slack,0.0308,0.0,0.0051,,,,2026-12-25-physical.rst
synth-final-drop2,2026-12-25,36ca828,synth,-0.1805,-105.548,,,,14406.7,2026-12-25-drop.rst
synth-final-drop2-area,2026-12-25,36ca828,synth,-0.1796,-38.845,,,,14195.3,2026-12-25-drop.rst
signoff-6,2026-12-25,92a3eb5,signoff,0.0552,0.0,0.0063,,0,17016.6,2026-12-25-release.rst
final-timing-1,2026-12-25,c8d7f5e,slack,0.0441,0.0,-0.0010,,0,,2026-12-25-release.rst
final-hold-10,2026-12-25,c8d7f5e,slack,0.0441,0.0,-0.0046,,,,2026-12-25-release.rst
signoff-7,2026-12-25,c8d7f5e,signoff,,,,,,,2026-12-25-release.rst
ci-6,2026-12-25,c65ae6b,ci,,,,,,,2026-12-24-ci.rst
final-parts-2,2026-12-25,c8d7f5e,signoff,0.0441,0.0,-0.0010,,0,,2026-12-25-release.rst
final-eco-ref-6,2026-12-25,d47a2f0,eco,,,,,3266,,2026-12-25-porthold.rst
final-grt-ref,2026-12-25,d47a2f0,grt,,,,,,,2026-12-25-porthold.rst
final-eco-3,2026-12-25,d47a2f0,slack,0.0441,0.0,0.0014,,0,,2026-12-25-porthold.rst
final-port-3,2026-12-25,eb49a0c,slack,0.0437,0.0,0.0024,,0,,2026-12-25-porthold.rst
ci-7,2026-12-25,14f9a66,ci,,,,,,,2026-12-24-ci.rst
signoff-8,2026-12-25,d47a2f0,signoff,0.0552,0.0,0.0063,,0,17016.6,2026-12-25-signoff.rst
signoff-9,2026-12-25,288a988,signoff,0.0437,0.0,0.0024,,0,18506.2,2026-12-25-signoff.rst
release-final,2026-12-25,1c96f6d,signoff,0.0437,0.0,0.0024,,0,18506.2,2026-12-25-signoff.rst
release-base,2026-12-25,1c96f6d,signoff,,,,,,,2026-12-25-signoff.rst
release-base-2,2026-12-26,993a532,signoff,0.0552,0.0,0.0063,,0,17016.6,2026-12-25-signoff.rst
request-rate,2026-12-26,993a532,bench,,,,,,,2026-12-26-request-rate.rst
scan-base-1,2026-12-26,993a532,slack,0.0552,0.0,0.0063,,,,2026-12-26-scan-enable.rst
scan-final-1,2026-12-26,993a532,slack,0.0437,0.0,0.0024,,,,2026-12-26-scan-enable.rst
scan-base-2,2026-12-26,720e508,slack,0.0552,0.0,0.0063,,,,2026-12-26-scan-enable.rst
scan-final-2,2026-12-26,720e508,slack,0.0437,0.0,0.0024,,,,2026-12-26-scan-enable.rst
trial12-base,2026-12-26,59b5f9b,slack,0.0199,0.0,0.0066,,0,,2026-12-26-release12.rst
trial12-final,2026-12-26,59b5f9b,slack,0.0020,0.0,0.0039,,0,,2026-12-26-release12.rst
signoff-10,2026-12-26,fa5196f,signoff,0.0193,0.0,0.0057,,0,17175.4,2026-12-26-release12.rst
signoff-11,2026-12-26,57a2853,signoff,0.0350,0.0,0.0025,,0,18485,2026-12-26-release12.rst
ci-8,2026-12-26,6d770c1,ci,,,,,,,2026-12-26-release12.rst
model-12,2026-12-26,a91c224,model,,,,,,,2026-12-26-release12.rst
signoff-12,2026-12-26,3970b12,signoff,0.0307,0.0,0.0056,,0,16737,2026-12-26-release12.rst
signoff-13,2026-12-26,3970b12,signoff,0.0040,0.0,0.0034,,,,2026-12-26-release12.rst
signoff-14,2026-12-26,d52f8da,signoff,0.0040,0.0,0.0034,,0,18613,2026-12-26-release12.rst
release12-base,2026-12-26,e0fe647,signoff,0.0307,0.0,0.0056,,0,16737,2026-12-26-release12.rst
ci-9,2026-12-26,861b432,ci,,,,,,,2026-12-26-release12.rst
trial13-1,2026-12-26,,route,-0.1225,-3.8615,,,,,2026-12-26-release13.rst
trial13-2,2026-12-26,,eco,0.0067,0.0,0.0063,,0,,2026-12-26-release13.rst
signoff-15,2026-12-26,948bb6a,signoff,,,,,55,,2026-12-26-release13.rst
trial13-3,2026-12-26,f380313,eco,-0.0099,-0.0185,0.0031,,0,,2026-12-26-release13.rst
ci-10,2026-12-26,f380313,ci,0.0048,0.0,0.0010,,0,,2026-12-26-release13.rst
trial13-4,2026-12-26,f380313,eco,0.0019,0.0,0.0039,,0,,2026-12-26-release13.rst
trial13-5,2026-12-26,e6cb2d9,eco,0.0030,0.0,0.0036,,0,,2026-12-26-release13.rst
signoff-16,2026-12-26,265b0b9,signoff,,,,,,,2026-12-26-release13.rst
signoff-17,2026-12-26,19f5d35,signoff,0.0048,0.0,0.0010,,0,18535.8,2026-12-26-release13.rst
trial13-6,2026-12-26,19f5d35,slack,-0.0211,-0.0211,-0.00004,,0,,2026-12-26-release13.rst
signoff-17-base,2026-12-26,19f5d35,signoff,0.0301,0.0,0.0063,,0,17331.6834,2026-12-26-release13.rst
slew14-1,2026-12-26,5bd1e43,slack,0.0043,0.0,0.0002,,0,,2026-12-26-slew-repair.rst
slew14-2,2026-12-26,5bd1e43,slack,0.0043,0.0,-0.0026,,0,,2026-12-26-slew-repair.rst
slew14-3,2026-12-26,e734a3e,slack,0.0049,0.0,0.0004,,0,,2026-12-26-slew-repair.rst
slew14-4,2026-12-26,5bd1e43,slew,-0.0932,-0.1117,0.0029,,0,,2026-12-26-slew-repair.rst
slew14-5,2026-12-26,bf141cc,slack,0.0050,0.0,0.0016,,0,,2026-12-26-slew-repair.rst
trial14-1,2026-12-26,980612d,slack,0.02121,0.0,0.006192,,0,,2026-12-26-release13-second.rst
trial14-1-base,2026-12-26,980612d,slack,0.019699,0.0,0.00713,,0,,2026-12-26-release13-second.rst
signoff-18,2026-12-26,33da844,signoff,0.02121,0.0,0.006192,,0,18757.6,2026-12-26-release13-second.rst
signoff-18-base,2026-12-26,33da844,signoff,0.019699,0.0,0.00713,,0,17024.1,2026-12-26-release13-second.rst
