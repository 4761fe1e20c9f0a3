dc296ea62ee3e4574fdb242c4fe185403076a34c902958604c72354cd053b93a  gdec_lane/13_eco.odb
eb3b806da6e420908252b41ebb29a76180a343314376d138fb521895971bf96a  gdec_lane/final.def
c8f915c280f02c6d13c68aa14ffb9033a4c1866907fc4a62f355813934de0c44  gdec_lane/final.spef
66d4feee2949163558c89c277baff8e01e066c1185a7f0caadd49b29f9a52854  gdec/13_eco.odb
373dac1748b615b437f3cdaf4157a5599fc6f52e0498682638400983ec296a50  gdec/final.def
6b9258a92ccf85ab259add1b09210d3766b8173d7d563753dc604d0966078b82  gdec/final.spef
be60c65485172edb063577607cb8ba6e2578aa86c28f7dc327b76818b05b4d34  gdec_x4/13_eco.odb
4f8e9db534ea89c21a860b5766deda632e45413bc1400ce18b428cf04ae80c4d  gdec_x4/final.def
77b8c2b4d8e2655d0041573e02185c8fed891cd2f2f1e4a95c0dadf2f6d17d0a  gdec_x4/final.spef
