dc296ea62ee3e4574fdb242c4fe185403076a34c902958604c72354cd053b93a  gdec_lane/13_eco.odb
eb3b806da6e420908252b41ebb29a76180a343314376d138fb521895971bf96a  gdec_lane/final.def
c8f915c280f02c6d13c68aa14ffb9033a4c1866907fc4a62f355813934de0c44  gdec_lane/final.spef
187904febbdaf4055842b6a819bd2b569d87b7acb16f8430c86349ca49d9e28a  gdec/13_eco.odb
f53fef28e0b68b7761d1ff39868da3bcae5115694a817b8a2ed06809bac876ad  gdec/final.def
258968a7975675e96d13847ca16947e91440318f6879676e84e890f4094a735b  gdec/final.spef
bfdb5cd955c546369590b96a7e1aeb8acfe90bedfe316c632778dea8fc044639  gdec_x4/13_eco.odb
124a860f6fec878d83debea96ca016cb4cec660de90847d08c4bc4e395c5203f  gdec_x4/final.def
a5c061eb69528ac3cf47c8ad2174d317c56fd730729a4f4fd004ad86d5eb2a8b  gdec_x4/final.spef
